# ----------------------------------------------------------------------------
# layout_targets.py
# Utilization, SLVT share and partition placement targets
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Limits

# The partition core was sized for 54% with 20% of growth from the scan
# netlist to the routed one (tree, hold buffers, repair). Below 45%, which is
# 54% without that growth, the core is larger than anything planned for it
# and should shrink.
UTILIZATION_PCT = (45.0, 54.0)
SLVT_PCT        = 35.0
CHANNEL_UM      = 12.0
PARTITIONS      = 4
ORIENTS         = {"N", "FN"}

PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
NOT_COUNTED   = re.compile(r"^(FILLER|FILLERxp5|DECAP)")
VT_SUFFIX     = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Fault(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF, DEF and netlist reading
# ----------------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in read(path).splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) > 1:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Fault("no cell sizes in the LEF files")
    return sizes


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")


def read_def(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    if not units or not die:
        raise Fault(f"{path}: no UNITS or DIEAREA")
    scale = float(units[1])
    points = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, float(x) / scale, float(y) / scale, int(across), int(up)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Fault(f"{path}: no COMPONENTS section")
    components = []
    for statement in section[1].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)$", statement)
        if not match:
            raise Fault(f"{path}: unparsed component: {statement[:80]!r}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match[3])
        location = None
        if place:
            location = (float(place[2]) / scale, float(place[3]) / scale, place[4])
        components.append((match[1], match[2], location))
    return points, rows, components


def read_masters(path):
    counts = {}
    for master in re.findall(r"^\s+([A-Za-z]\w*)\s+\S+\s*\(", read(path), re.M):
        counts[master] = counts.get(master, 0) + 1
    counts.pop("module", None)
    if not counts:
        raise Fault(f"{path}: no instances")
    return counts


# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

def utilization(def_path, sizes):
    _, rows, components = read_def(def_path)
    if not rows:
        raise Fault(f"{def_path}: no rows")
    site_width, site_height = sizes.get(rows[0][0], (None, None))
    if site_width is None:
        raise Fault(f"site {rows[0][0]} not in the LEF files")
    left   = min(x for _, x, _, _, _ in rows)
    bottom = min(y for _, _, y, _, _ in rows)
    right  = max(x + across * site_width for _, x, _, across, _ in rows)
    top    = max(y + up * site_height for _, _, y, _, up in rows)
    core = (right - left) * (top - bottom)

    cells = macros = 0.0
    for name, master, _ in components:
        if NOT_COUNTED.match(master):
            continue
        if master not in sizes:
            raise Fault(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if VT_SUFFIX.search(master) or PHYSICAL_ONLY.match(master):
            cells += width * height
        else:
            macros += width * height
    percent = 100.0 * (cells + macros) / core
    low, high = UTILIZATION_PCT
    print(f"utilization: {def_path}: cells {cells:.1f} um2, macros {macros:.1f} um2, "
          f"core {right - left:.2f} x {top - bottom:.2f} um, {percent:.1f}% (limits {low:.0f} to {high:.0f}%)")
    return low <= percent <= high


def slvt_share(level, netlist):
    counts = read_masters(netlist)
    total = slvt = 0
    for master, count in counts.items():
        match = VT_SUFFIX.search(master)
        if not match or PHYSICAL_ONLY.match(master):
            continue
        total += count
        if match[1] == "SL":
            slvt += count
    if total == 0:
        raise Fault(f"{netlist}: no standard cells")
    percent = 100.0 * slvt / total
    print(f"slvt: {level}: {slvt} of {total} cells SLVT, {percent:.1f}% (limit {SLVT_PCT:.0f}%)")
    return percent <= SLVT_PCT


def partitions(def_path, sizes, master, names, under_notch):
    die, _, components = read_def(def_path)
    blocks = {name: location for name, cell, location in components if cell == master}
    width, height = sizes.get(master, (None, None))
    if width is None:
        raise Fault(f"no LEF size for {master}")
    good = True

    print(f"partitions: {def_path}: {len(blocks)} of {master}: {' '.join(sorted(blocks))}")
    if sorted(blocks) != sorted(names):
        print(f"partitions: FAIL: expected exactly {' '.join(names)}")
        return False
    boxes = {}
    for name in names:
        location = blocks[name]
        if location is None:
            print(f"partitions: FAIL: {name} is not placed")
            return False
        x, y, orient = location
        if orient not in ORIENTS:
            print(f"partitions: FAIL: {name} in orientation {orient}")
            good = False
        boxes[name] = (x, y, x + width, y + height)

    # One row in instance order, with the die's notch above the later ones
    xs = [boxes[name][0] for name in names]
    ys = {boxes[name][1] for name in names}
    if xs != sorted(xs) or len(ys) != 1:
        print("partitions: FAIL: not one row in instance order")
        good = False
    die_left   = min(x for x, _ in die)
    die_right  = max(x for x, _ in die)
    die_top    = max(y for _, y in die)
    die_bottom = min(y for _, y in die)
    for name in names:
        left, bottom, right, top = boxes[name]
        if left < die_left or right > die_right or bottom < die_bottom:
            print(f"partitions: FAIL: {name} outside the die")
            good = False

    # Channels between neighbours and between a partition and a notch edge
    for first, second in zip(names, names[1:]):
        gap = boxes[second][0] - boxes[first][2]
        verdict = "ok" if 0 <= gap <= CHANNEL_UM else "FAIL"
        print(f"partitions: channel {first} to {second}: {gap:.2f} um ({verdict})")
        good &= verdict == "ok"
    edges = [(min(x0, x1), max(x0, x1), y0) for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1])
             if y0 == y1 and die_bottom < y0 < die_top]
    under = [name for name in names
             if any(x0 <= boxes[name][0] and boxes[name][2] <= x1 for x0, x1, _ in edges)]
    verdict = "ok" if under == under_notch else "FAIL"
    print(f"partitions: wholly under the notch: {' '.join(under) or 'none'} ({verdict})")
    good &= verdict == "ok"
    for name in names:
        left, _, right, top = boxes[name]
        above = [y for x0, x1, y in edges if x0 < right and x1 > left and y >= top]
        if not above:
            continue
        gap = min(above) - top
        verdict = "ok" if gap <= CHANNEL_UM else "FAIL"
        print(f"partitions: channel {name} to the die's notch edge: {gap:.2f} um ({verdict})")
        good &= verdict == "ok"
    return good


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks utilization, SLVT share and partition placement.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEF")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition", default="msrx_port")
    parser.add_argument("--instances", nargs="+", default=[f"u_port{index}" for index in range(PARTITIONS)])
    parser.add_argument("--under-notch", nargs="*", default=["u_port2", "u_port3"])
    parser.add_argument("--stage", default="final", help="layout stage the inputs come from")
    args = parser.parse_args()

    if args.stage != "final":
        print(f"layout_targets: inputs from stage {args.stage}, not the final layout; figures are not sign-off figures")
    results = {}
    try:
        sizes = read_sizes(args.lef)
        results["utilization"] = utilization(args.partition_def, sizes)
        results["slvt partition"] = slvt_share(args.partition, args.partition_netlist)
        results["slvt top"] = slvt_share("top", args.top_netlist)
        results["partitions"] = partitions(args.top_def, sizes, args.partition, args.instances, args.under_notch)
    except Fault as fault:
        print(f"layout_targets: FAIL: {fault}")
        sys.exit(1)

    failed = [name for name, good in results.items() if not good]
    for name, good in results.items():
        print(f"layout_targets: {name}: {'pass' if good else 'FAIL'}")
    if failed:
        print(f"layout_targets: FAIL: {', '.join(failed)}")
        sys.exit(1)
    print("layout_targets: PASS")


if __name__ == "__main__":
    main()
