# ----------------------------------------------------------------------------
# floorplan_check.py
# Holds a placed level to its floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Targets

# Both levels take macros in R0 or MY (N or FN in DEF) and chains of at most
# 600 flops. The top's utilization counts the partitions as macros, and its
# own cells fill little of the rest.
MACRO_ORIENTS = {"N", "FN"}
CHAIN_LENGTH = 600

TARGETS = {
    "msrx_port": {
        "utilization_pct": (35.0, 54.0),
        "halo_um": (1.08, 1.08),
        "pin_sides": [
            ("mac_head_*", "bottom"), ("desc_*", "top"), ("vrd_*", "top"),
            ("res_*", "top"), ("cnt_*", "top"), ("cfg_*", "top"),
            ("clk", "left"), ("rst_n", "left"), ("scan_in*", "top"),
            ("scan_out*", "top"), ("scan_*", "left"),
        ],
        "layers": {"signal": 6, "supply_pins": 6},
        "chains": 10,
    },
    "msrx_top": {
        "utilization_pct": (10.0, 60.0),
        "halo_um": (2.7, 1.08),
        "pin_sides": [
            ("mac*_head_*", "bottom"), ("gcm2_*", "notch horizontal"),
            ("gcm3_*", "notch horizontal"), ("gcm0_*", "notch vertical"),
            ("gcm1_*", "notch vertical"), ("ahb_*", "left"),
            ("clk", "top"), ("hclk", "top"), ("rst_n", "top"), ("scan_*", "top"),
        ],
        "layers": {"signal": 7, "supply_pins": 9},
        "chains": 8,
    },
}

SYNCHRONIZER_FIRST_STAGE = "*_sync.stage1*"


# LEF and DEF reading

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "rows": []}
    section = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = numbers
        elif words[0] == "ROW":
            design["rows"].append((float(words[3]), float(words[4]), words[5],
                                   int(words[7]), float(words[11])))
        elif words[0] in ("COMPONENTS", "PINS") and len(words) > 1:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
            section = None
        elif section == "COMPONENTS":
            if words[0] == "-":
                design["components"].append({"name": words[1].replace("\\", ""), "master": words[2]})
            for key in ("PLACED", "FIXED"):
                if key in words:
                    at = words.index(key)
                    component = design["components"][-1]
                    component["x"], component["y"] = float(words[at + 2]), float(words[at + 3])
                    component["orient"] = words[at + 5]
                    component["fixed"] = key == "FIXED"
        elif section == "PINS" and words[0] == "-":
            pin = {"name": words[1].replace("\\", "")}
            design["pins"].append(pin)
        if section == "PINS" and "USE" in words:
            pin["use"] = words[words.index("USE") + 1]
        if section == "PINS" and "LAYER" in words:
            pin["layer"] = words[words.index("LAYER") + 1]
        if section == "PINS" and ("PLACED" in words or "FIXED" in words):
            key = "PLACED" if "PLACED" in words else "FIXED"
            at = words.index(key)
            pin["x"], pin["y"] = float(words[at + 2]), float(words[at + 3])
    return design


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            words = line.split()
            chains.append({"clock": words[3], "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(line.strip())
    return chains


def setting(path, pattern):
    match = re.search(pattern, Path(path).read_text())
    return match.group(1) if match else None


# Die edges

# A box has four edges; an L outline adds the horizontal and vertical edges
# of its notch, named apart from the outer ones.
def die_edges(numbers):
    points = list(zip(numbers[0::2], numbers[1::2]))
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    segments = list(zip(points, points[1:] + points[:1]))
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    edges = []
    for (xa, ya), (xb, yb) in segments:
        if ya == yb:
            name = "bottom" if ya == min(ys) else "top" if ya == max(ys) else "notch horizontal"
        else:
            name = "left" if xa == min(xs) else "right" if xa == max(xs) else "notch vertical"
        edges.append((name, min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)))
    return edges


def edge_distance(edge, x, y):
    _, x0, y0, x1, y1 = edge
    dx = max(x0 - x, 0.0, x - x1)
    dy = max(y0 - y, 0.0, y - y1)
    return (dx * dx + dy * dy) ** 0.5


# Checks

def check(level, def_path, lef_paths, chains_path, flow_dir):
    target = TARGETS[level]
    design = read_def(def_path)
    sizes = read_lef_sizes(lef_paths)
    units = design["units"]
    faults = []

    core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]), 0, 0]
    for x, y, site, count, step in design["rows"]:
        core[2] = max(core[2], x + count * step)
    site_height = 0.27 * units
    core[3] = max(r[1] for r in design["rows"]) + site_height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2

    # Utilization and keep-outs
    macros, cells, cell_area, macro_area = [], [], 0.0, 0.0
    for component in design["components"]:
        width, height = sizes.get(component["master"], (0.0, 0.0))
        if component["master"].startswith(("TAPCELL", "FILLER", "DECAP")) or "x" not in component:
            continue
        box = (component["x"] / units, component["y"] / units,
               component["x"] / units + width, component["y"] / units + height)
        if component["master"].startswith(("fake", "msrx_")):
            macros.append((component, box))
            macro_area += width * height
        else:
            cells.append((component, box))
            cell_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    low, high = target["utilization_pct"]
    print(f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    if not low <= utilization <= high:
        faults.append(f"utilization {utilization:.1f}% outside {low}..{high}%")

    halo_x, halo_y = target["halo_um"]
    for component, box in macros:
        if component["orient"] not in MACRO_ORIENTS:
            faults.append(f"macro {component['name']} orientation {component['orient']}")
        if not component.get("fixed"):
            faults.append(f"macro {component['name']} is not fixed")
        keep_out = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        for cell, cell_box in cells:
            if (cell_box[0] < keep_out[2] - 1e-3 and keep_out[0] < cell_box[2] - 1e-3 and
                    cell_box[1] < keep_out[3] - 1e-3 and keep_out[1] < cell_box[3] - 1e-3):
                faults.append(f"cell {cell['name']} inside the keep-out of {component['name']}")

    # Pin sides and layers
    edges = die_edges([value / units for value in design["die"]])
    for pin in design["pins"]:
        if "x" not in pin:
            faults.append(f"pin {pin['name']} is not placed")
            continue
        layer = int(pin.get("layer", "M0")[1:])
        if pin.get("use") in ("POWER", "GROUND"):
            if layer != target["layers"]["supply_pins"]:
                faults.append(f"supply pin {pin['name']} on M{layer}")
            continue
        if layer > target["layers"]["signal"]:
            faults.append(f"pin {pin['name']} on M{layer}")
        x, y = pin["x"] / units, pin["y"] / units
        distance, side = min((edge_distance(edge, x, y), edge[0]) for edge in edges)
        if distance > 0.5:
            faults.append(f"pin {pin['name']} lies {distance:.2f} um off the die outline")
        for pattern, wanted in target["pin_sides"]:
            if fnmatch.fnmatchcase(pin["name"], pattern):
                if side != wanted:
                    faults.append(f"pin {pin['name']} on the {side} edge, not the {wanted}")
                break

    # Routing layers in the flow's settings
    signal = setting(flow_dir / "settings.tcl", r"set signal_layers +M\d+-M(\d+)")
    if signal is None or int(signal) > target["layers"]["signal"]:
        faults.append(f"signal routing reaches M{signal}, above M{target['layers']['signal']}")

    # Scan chains
    chains = read_chains(chains_path)
    if len(chains) != target["chains"]:
        faults.append(f"{len(chains)} scan chains, not {target['chains']}")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) > CHAIN_LENGTH:
            faults.append(f"chain {index} holds {len(chain['flops'])} flops")
        if chain["flops"] and fnmatch.fnmatchcase(chain["flops"][-1], SYNCHRONIZER_FIRST_STAGE):
            faults.append(f"chain {index} ends on {chain['flops'][-1]}")

    for fault in faults[:50]:
        print("FAIL", fault)
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    print(f"{level}: {len(faults)} faults")
    return not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flow", required=True, help="the level's flow folder")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    ok = check(args.level, args.def_path, args.lef, args.chains, Path(args.flow))
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
