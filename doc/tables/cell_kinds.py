# ----------------------------------------------------------------------------
# cell_kinds.py
# Placed cells by kind from each level's stage DEFs
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

from pin_table import table

# Levels and stages

LEVELS = (("Partition", "port", "msrx_port"), ("Top", "top", "msrx_top"))

# Default folders in a build folder: the partition's stages are those of the
# release that its ECO starts from, its final layout that of the ECO.
PORT_STAGES = "release_1.0/build/port"
PORT_FINAL  = "port"
TOP         = "top"

STAGES = (("floorplan", "1_floorplan/1_floorplan.def", None),
          ("placement", "2_place/2_place.def", "2_place.log"),
          ("clock tree", "3_cts/3_cts.def", "3_cts.log"),
          ("global route", "4_route/4_1_groute.def", "4_1_groute.log"),
          ("detailed route", "4_route/4_route.def", "4_route.log"),
          ("finish", "final/{design}.def", "5_finish.log"))

# A level laid out with a repair on its routed wires has that stage between
# detailed route and finish.
ROUTED_ECO = ("routed ECO", "4_route/4_2_eco.def", "4_2_eco.log")

# The partition's final layout is an ECO of its released one, whose stages
# are those above. The ECO's cells are those of its DEF that the released
# final DEF lacks, or that the patch removed and the repair named anew.
ECO_STAGE = ("ECO", "final/{design}.def", "6_eco.log")
ECO_PATCH = "6_eco/patch.json"

# Masters

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FILL          = re.compile(r"^FILLER")
DECAP         = re.compile(r"^DECAP")
TAP           = re.compile(r"^TAPCELL")
TIE           = re.compile(r"^TIE")
FLOP          = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE    = re.compile(r"^ICG")
BUFFER        = re.compile(r"^(BUF|HB)")

# Names given by the flow

# Cells added after the floorplan are told apart by the names that their
# step gives them: the tree builder (clkbuf, clkload), balance.tcl
# (PIN_balance, CLOCK_delay), buffer_ports in place.tcl (input, output),
# repair_design (load_slew, fanout, max_cap, max_length), repair_timing
# (rebuffer and split for setup, remap and clone for rebuilt logic, hold).
ADDED_NAMES = (
    ("clock_tree",     re.compile(r"^clk(buf|load|inv)")),
    ("gate_branch",    re.compile(r"^gate_clock_root\d*$|_clock_branch\d*$")),
    ("macro_balance",  re.compile(r"_balance\d*$")),
    ("root_balance",   re.compile(r"_delay\d*$")),
    ("input_buffers",  re.compile(r"^input\d+$")),
    ("output_buffers", re.compile(r"^output\d+$")),
    ("electrical",     re.compile(r"^(load_slew|fanout|max_cap|max_length|wire)\d+$")),
    ("setup_buffers",  re.compile(r"^(rebuffer|split)\d+$")),
    ("setup_logic",    re.compile(r"^(remap|clone)\d+$|_clone\d*$")),
    ("hold",           re.compile(r"^hold\d+$")),
)
HOLD_NAME   = dict(ADDED_NAMES)["hold"]
ECO_REPAIRS = {"electrical": "eco_repair", "setup_buffers": "eco_repair", "setup_logic": "eco_repair",
               "hold": "eco_hold"}

KINDS = (
    ("logic",          "Logic from synthesis",            "in the floorplan DEF, not a flop, gate, tie or tap"),
    ("flops",          "Flops",                           "sequential master (SDFH after the scan swap)"),
    ("clock_gates",    "Register file clock gates",       "ICG master, from the RTL"),
    ("ties",           "Tie cells",                       "TIE master (one beside each macro's tied pins)"),
    ("clock_tree",     "Clock tree buffers",              "clkbuf*, clkload*"),
    ("gate_branch",    "Clock gate branch buffers",       "gate_clock_root*, *_clock_branch*"),
    ("macro_balance",  "Macro clock balance buffers",     "PIN_balance*"),
    ("root_balance",   "Shift clock balance buffers",     "CLOCK_delay*"),
    ("input_buffers",  "Port buffers, inputs",            "input*"),
    ("output_buffers", "Port buffers, outputs",           "output*"),
    ("electrical",     "Slew, load and fanout repair",    "load_slew*, fanout*, max_cap*, max_length*"),
    ("setup_buffers",  "Setup repair, buffers",           "rebuffer*, split*"),
    ("setup_logic",    "Setup repair, rebuilt logic",     "remap*, clone*"),
    ("hold_func",      "Hold repair, functional mode",    "hold*, mode from the stage log"),
    ("hold_shift",     "Hold repair, shift mode",         "hold*, mode from the stage log"),
    ("eco_logic",      "ECO patch, logic",                "cells of patch.json (eco_*), not a flop"),
    ("eco_flops",      "ECO patch, flops",                "cells of patch.json (eco_*), sequential master"),
    ("eco_repair",     "ECO repair, slew and setup",      "load_slew*, rebuffer*, split*... by the ECO"),
    ("eco_hold",       "ECO repair, hold",                "hold* added by the ECO, mode from its log"),
    ("other",          "Not classified",                  "added after the floorplan, no known name"),
)

NOT_PLACED = (
    ("taps",   "Taps and end caps", "TAPCELL master"),
    ("decap",  "Decap cells",       "DECAP master"),
    ("fill",   "Fill cells",        "FILLER master"),
    ("macros", "Macros",            "not a standard cell, not a partition"),
)

DESTINATIONS = (("scan", "Scan input"), ("partition", "Partition pin"), ("memory", "Memory pin"),
                ("data", "Flop data"), ("port", "Output port"), ("logic", "Logic"))

HOLD_INSERTED = re.compile(r"Inserted (\d+) hold buffers")
MODE_FILE     = re.compile(r"_(func|shift)\.sdc\b")


class Fault(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF and log reading
# ----------------------------------------------------------------------------

def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")


def read_components(path):
    components = {}
    with open_text(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                break
        for line in file:
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components[match[1]] = match[2]
    if not components:
        raise Fault(f"{path}: no components")
    return components


def read_nets(path):
    # Each net's connections, up to its first '+'
    nets = []
    with open_text(path) as file:
        for line in file:
            if line.startswith("NETS"):
                break
        statement = []
        for line in file:
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement).split("+", 1)[0]
                nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))
                statement = []
    if not nets:
        raise Fault(f"{path}: no nets")
    return nets


# The mode is that of the last constraint file that the log names before
# each hold repair, since the shift repair reads the shift constraints and
# then the functional ones again.
def hold_insertions(path):
    insertions = []
    mode = "func"
    with open_text(path) as file:
        for line in file:
            named = MODE_FILE.search(line)
            if named:
                mode = named[1]
            inserted = HOLD_INSERTED.search(line)
            if inserted:
                insertions.append((mode, int(inserted[1])))
    return insertions


def name_index(name):
    return int(re.search(r"(\d+)$", name)[1])


# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

def not_placed_kind(master, partition_master):
    if master == partition_master:
        return "partitions"
    if FILL.match(master):
        return "fill"
    if DECAP.match(master):
        return "decap"
    if TAP.match(master):
        return "taps"
    if not STANDARD_CELL.search(master):
        return "macros"
    return None


def added_kind(name, master):
    if TIE.match(master):
        return "ties"
    for kind, pattern in ADDED_NAMES:
        if pattern.search(name):
            return kind
    return "other"


# Hold buffers of a stage are numbered in the order of insertion, so the
# stage log's insertions, in order, take them by number. They are those that
# the stage's own DEF adds, so later removals leave the split exact; where
# the stage itself removed some the split is an estimate.
def hold_modes(names, insertions):
    names = sorted(names, key=name_index)
    modes = {}
    start = 0
    for mode, count in insertions:
        for name in names[start:start + count]:
            modes[name] = mode
        start += count
    for name in names[start:]:
        modes[name] = insertions[-1][0] if insertions else "func"
    return modes, start != len(names)


def read_patch(path):
    try:
        patch = json.loads(Path(path).read_text())
        return {cell["name"] for cell in patch["cells"]}, set(patch["removed"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise Fault(f"cannot read the cells and removals of {path}: {error}")


# The level's stages are in BUILD; ECO, where given, holds the ECO of the
# level's final layout, which is then the last stage. Returns the final
# DEF's components, their kinds, each hold buffer's stage and mode, and the
# stages whose split by mode is an estimate.
def classify(build, design, eco=None):
    level_dir = Path(build)
    stage_list = list(STAGES)
    if (level_dir / ROUTED_ECO[1]).exists():
        stage_list.insert(-1, ROUTED_ECO)
    stages = []
    for stage, def_file, log in stage_list:
        components = read_components(level_dir / def_file.format(design=design))
        stages.append((stage, components, level_dir / "logs" / log if log else None))
    released = stages[-1][1]
    patch_cells, removed = set(), set()
    if eco:
        eco_dir = Path(eco)
        patch_cells, removed = read_patch(eco_dir / ECO_PATCH)
        stage, def_file, log = ECO_STAGE
        stages.append((stage, read_components(eco_dir / def_file.format(design=design)), eco_dir / "logs" / log))
    final = stages[-1][1]

    # Cells that each stage adds; a name made again takes its last stage
    added = []
    seen = set()
    for stage, components, log in stages:
        if stage == ECO_STAGE[0]:
            names = [name for name in components if name not in released or name in removed]
        else:
            names = [name for name in components if name not in seen]
        seen.update(components)
        added.append((stage, names, log))
    first_stage = {}
    for stage, names, _ in added:
        first_stage.update(dict.fromkeys(names, stage))

    kinds = {}
    for name, master in final.items():
        kind = not_placed_kind(master, LEVELS[0][2])
        if kind is None:
            if name in patch_cells:
                kind = "eco_flops" if FLOP.match(master) else "eco_logic"
            elif first_stage[name] == "floorplan":
                kind = ("flops" if FLOP.match(master) else "clock_gates" if CLOCK_GATE.match(master)
                        else "ties" if TIE.match(master) else "logic")
            elif first_stage[name] == ECO_STAGE[0]:
                kind = ECO_REPAIRS.get(added_kind(name, master), "other")
            else:
                kind = added_kind(name, master)
        kinds[name] = kind

    estimated = []
    hold = {}
    for stage, names, log in added:
        names = [name for name in names if HOLD_NAME.search(name)]
        if not names or log is None:
            continue
        modes, off = hold_modes(names, hold_insertions(log))
        if off:
            estimated.append(stage)
        for name, mode in modes.items():
            if first_stage.get(name) != stage or kinds.get(name) not in ("hold", "eco_hold"):
                continue
            hold[name] = (stage, mode)
            if kinds[name] == "hold":
                kinds[name] = f"hold_{mode}"
    return final, kinds, hold, estimated


# ----------------------------------------------------------------------------
# Hold buffer destinations
# ----------------------------------------------------------------------------

# Each hold buffer is followed through any buffers after it, the kit's hold
# buffers (HB) among them, to the pins it finally drives, and counted once,
# under the first of these that it reaches.
def hold_destinations(def_path, final, hold, partition_master):
    outputs = {}
    loads = {}
    for net in read_nets(def_path):
        for inst, pin in net:
            if inst != "PIN" and BUFFER.match(final.get(inst, "")) and pin == "Y":
                outputs[inst] = net

    def reached(inst, seen):
        found = set()
        for load, pin in outputs.get(inst, []):
            if load == inst:
                continue
            master = final.get(load, "")
            if load == "PIN":
                found.add("port")
            elif BUFFER.match(master) and pin == "A" and load not in seen:
                seen.add(load)
                found |= reached(load, seen)
            elif master == partition_master:
                found.add("partition")
            elif not STANDARD_CELL.search(master):
                found.add("memory")
            elif FLOP.match(master) and pin == "SI":
                found.add("scan")
            elif FLOP.match(master) and pin == "D":
                found.add("data")
            else:
                found.add("logic")
        return found

    driven_scan_inputs = set()
    for inst in hold:
        found = reached(inst, {inst})
        loads[inst] = next((key for key, _ in DESTINATIONS if key in found), "logic")
        driven_scan_inputs.update(load for load, pin in outputs.get(inst, []) if pin == "SI")
    return loads, len(driven_scan_inputs)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def count(value):
    return f"{value:,}"


def kind_rows(levels, partitions):
    rows = []
    totals = {}
    for kind, label, rule in KINDS:
        values = [level["counts"][kind] for level in levels]
        if (kind == "other" or kind.startswith("eco_")) and not any(values):
            continue
        block = partitions * values[0] + values[1]
        rows.append((label, *map(count, values), count(block), rule))
    for index, level in enumerate(levels):
        totals[index] = sum(level["counts"][kind] for kind, _, _ in KINDS)
    block = partitions * totals[0] + totals[1]
    rows.append(("Placed cells", count(totals[0]), count(totals[1]), count(block), ""))
    signoff = [level["signoff"] for level in levels]
    if all(value is not None for value in signoff):
        rows.append(("Sign-off ``placed_cells``", *map(count, signoff), count(partitions * signoff[0] + signoff[1]),
                     "report.json of each level"))
    for kind, label, rule in NOT_PLACED:
        values = [level["counts"][kind] for level in levels]
        rows.append((f"{label} (not placed cells)", *map(count, values),
                     count(partitions * values[0] + values[1]), rule))
    return rows, totals


def hold_rows(levels):
    rows = []
    for level in levels:
        groups = defaultdict(Counter)
        for inst, destination in level["destinations"].items():
            key = level["hold"][inst]
            groups[key][destination] += 1
            groups[key]["total"] += 1
            if level["final"][inst].startswith("BUFx2_"):
                groups[key]["bufx2"] += 1
        order = [stage for stage, _, _ in (*STAGES[:-1], ROUTED_ECO, STAGES[-1], ECO_STAGE)]
        for (stage, mode), counts in sorted(groups.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
            rows.append((level["label"], stage, "functional" if mode == "func" else "shift",
                         *(count(counts[key]) for key, _ in DESTINATIONS),
                         count(counts["total"]), count(counts["bufx2"])))
    return rows


def banner(name, command, source, run):
    rule = "   " + "-" * 76
    return (f"..\n{rule}\n   {name}\n   Generated by doc/tables/cell_kinds.py from {source}, run {run}\n{rule}\n\n"
            f"   Do not edit: run '{command}'.\n\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Placed cells of each level by kind, from its stage DEFs and logs")
    parser.add_argument("build", metavar="BUILD", help="build folder of one run, for the folders below")
    parser.add_argument("out", metavar="OUT", help="reStructuredText file to write")
    parser.add_argument("--run", required=True, help="the run that made the layouts, as the documents name it")
    parser.add_argument("--signoff", metavar="DIR",
                        help="sign-off folder whose DESIGN/report.json placed_cells the totals must equal")
    parser.add_argument("--port-stages", metavar="DIR",
                        help=f"the partition's released stages and logs (BUILD/{PORT_STAGES})")
    parser.add_argument("--port-final", metavar="DIR",
                        help=f"the partition's ECO: final/, logs/6_eco.log, {ECO_PATCH} (BUILD/{PORT_FINAL}); "
                             "the same folder as --port-stages for a partition with no ECO")
    parser.add_argument("--top", metavar="DIR", help=f"the top's stages and logs (BUILD/{TOP})")
    parser.add_argument("--signoff-suffix", default="",
                        help="suffix of a speed grade's sign-off folders (_g1100 for DESIGN_g1100)")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    port_stages = Path(arguments.port_stages or build / PORT_STAGES)
    port_final = Path(arguments.port_final or build / PORT_FINAL)
    eco = None if port_final.resolve() == port_stages.resolve() else port_final
    folders = {"port": (port_stages, eco), "top": (Path(arguments.top or build / TOP), None)}

    levels = []
    for label, folder, design in LEVELS:
        level_dir, level_eco = folders[folder]
        final, kinds, hold, estimated = classify(level_dir, design, level_eco)
        counts = Counter(kinds.values())
        signoff = None
        if arguments.signoff:
            report = Path(arguments.signoff) / f"{design}{arguments.signoff_suffix}" / "report.json"
            try:
                signoff = json.loads(report.read_text())["figures"]["placed_cells"]
            except (OSError, KeyError, ValueError) as error:
                raise Fault(f"cannot read placed_cells from {report}: {error}")
        final_def = (level_eco or level_dir) / "final" / f"{design}.def"
        destinations, driven = hold_destinations(final_def, final, hold, LEVELS[0][2])
        levels.append({"label": label, "design": design, "final": final, "kinds": kinds, "hold": hold,
                       "counts": counts, "signoff": signoff, "estimated": estimated,
                       "destinations": destinations, "driven_scan_inputs": driven,
                       "scan_inputs": sum(1 for master in final.values() if master.startswith("SDF"))})
        if counts["other"]:
            names = sorted(name for name, kind in kinds.items() if kind == "other")
            print(f"cell_kinds: {design}: {len(names)} cells not classified, first {names[0]}", file=sys.stderr)

    partitions = Counter(levels[1]["final"].values())[LEVELS[0][2]]
    rows, totals = kind_rows(levels, partitions)
    for index, level in enumerate(levels):
        if level["signoff"] is not None and level["signoff"] != totals[index]:
            raise Fault(f"{level['design']}: {totals[index]} placed cells here, sign-off placed_cells "
                        f"{level['signoff']}")

    header = ("Kind", "Partition", "Top", f"Block ({partitions} partitions and top)", "Told apart by")
    text = table(f"Placed cells by kind, run {arguments.run}", header, rows)
    if eco:
        removed = read_patch(eco / ECO_PATCH)[1]
        text += "\n" + textwrap.fill(
            "The partition's stages are those of its released layout, and its final layout is the ECO of that "
            f"layout: the ECO rows are the cells that the ECO added, and the {count(len(removed))} released "
            "cells that it removed are not counted.", 76) + "\n"
    text += "\n.. hold buffers\n\n" + textwrap.fill(
        "The hold buffers are listed below by the stage and the mode of the repair that inserted them, and by "
        "the pin that each leads to through any buffers after it. A buffer that reaches several kinds of pin "
        "is counted under the first of the columns.", 76) + "\n\n"
    text += table(f"Hold buffers by stage, mode and destination, run {arguments.run}",
                  ("Level", "Stage", "Mode", *(label for _, label in DESTINATIONS), "Total", "BUFx2"),
                  hold_rows(levels))
    text += "\n" + textwrap.fill(
        "A hold buffer drives the scan input of " + " and ".join(
            f"{count(level['driven_scan_inputs'])} of the {count(level['scan_inputs'])} scan flops of the "
            f"{level['label'].lower()}" for level in levels) + ".", 76) + "\n"
    for level in levels:
        for stage in level["estimated"]:
            text += "\n" + textwrap.fill(
                f"The {level['label'].lower()}'s {stage} log accounts for a different number of hold buffers "
                "than its DEF holds, so the split by mode of that stage is an estimate.", 76) + "\n"

    out = Path(arguments.out)
    sources = [str(folder) for folder in (port_stages, eco, folders["top"][0]) if folder]
    source = ", ".join(sources[:-1]) + " and " + sources[-1]
    out.write_text(banner(out.name, "make release-tables", source, arguments.run) + text)
    print(f"cell_kinds: wrote {out}: " + ", ".join(f"{level['design']} {count(totals[index])} placed cells"
                                                     for index, level in enumerate(levels)))


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        sys.exit(f"cell_kinds: {fault}")
