#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py
# Sign-off power of both levels by group
# ----------------------------------------------------------------------------

"""Splits the power that the sign-off command reported for each level into
groups, from its power/instances.tsv, its activity/activity.tcl and its
macro Liberty, and writes one table with a column per run and level. The
top's column holds its own cells and memories; the block is the top's
report, which counts each partition at the partition's report. Below the
groups stand the current per rail (power over the supply) and each rail's
static drop from the sign-off's ir/RAIL.log; the block's drop is the sum of
the partition's and the top's.

--save writes the columns read from sign-off folders to a JSON file, and
--baseline puts the columns of such a file ahead of them, so that a run whose
folders are gone can still be compared."""

import argparse
import json
import re
import shlex
import sys
from collections import Counter
from pathlib import Path

from pin_table import table

GROUPS = (
    ("clock_pins", "Register file clock pins"),
    ("regfile_other", "Other register file pins and leakage"),
    ("fixed", "Fixed macro figure (power.macro_mw)"),
    ("sram", "Counter SRAMs"),
    ("gates", "Register file clock gates"),
    ("clock_tree", "Clock tree and branch buffers"),
    ("flops", "Flops"),
    ("logic", "Logic, port and repair buffers"),
    ("leakage", "Standard cell leakage"),
)

REGFILE    = "fakeregfile_64x64"
SRAM       = "fakeram7_128x64"
FLOP       = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_CELL = re.compile(r"^clk(buf|load|inv)|_balance\d*$|_delay\d*$|^gate_clock_root\d*$|_clock_branch\d*$")
DROP       = re.compile(r"^Percentage drop\s*:\s*(\S+)\s*%")
RAILS      = ("VDD", "VSS")
NO_POWER   = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ACTIVITY   = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Fault(Exception):
    pass


def clock_pin_energy(folder):
    """Energy in pJ of one edge at a register file clock pin, rise and fall"""
    for lib in sorted((folder / "power").glob("macro*.lib")):
        text = lib.read_text()
        if f"library({REGFILE})" not in text.replace(" ", ""):
            continue
        start = text.find("pin(rclk)")
        if start < 0:
            raise Fault(f"{lib}: no pin rclk")
        block = text[start:text.find("pin(", start + 4)]
        rise = re.search(r"rise_power\([^)]*\)\s*\{[^}]*values\s*\(\"([^\"]+)\"\)", block)
        fall = re.search(r"fall_power\([^)]*\)\s*\{[^}]*values\s*\(\"([^\"]+)\"\)", block)
        if not rise or not fall:
            raise Fault(f"{lib}: no rise and fall power at rclk")
        return float(rise.group(1).split(",")[0]), float(fall.group(1).split(",")[0])
    return None


def read_level(folder):
    folder = Path(folder)
    report = json.loads((folder / "report.json").read_text())
    total = report["figures"]["power_mw"]

    groups = Counter()
    listed = 0.0
    regfiles = []
    with open(folder / "power" / "instances.tsv") as rows:
        header = next(rows).rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Fault(f"{folder}: unexpected instances.tsv header {header}")
        for line in rows:
            name, cell, internal, switching, leakage, whole = line.rstrip("\n").split("\t")
            dynamic = (float(internal) + float(switching)) * 1000.0
            leakage = float(leakage) * 1000.0
            listed += float(whole) * 1000.0
            if NO_POWER.match(cell) or cell == "msrx_port":
                continue
            if cell == REGFILE:
                groups["regfile_other"] += dynamic + leakage
                regfiles.append(name)
            elif cell == SRAM:
                groups["sram"] += dynamic + leakage
            else:
                kind = ("gates" if CLOCK_GATE.match(cell) else "clock_tree" if CLOCK_CELL.search(name)
                        else "flops" if FLOP.match(cell) else "logic")
                groups[kind] += dynamic
                groups["leakage"] += leakage

    if regfiles:
        energy = clock_pin_energy(folder)
        if energy is None:
            raise Fault(f"{folder}: no {REGFILE} Liberty in power/")
        activity = {}
        for line in (folder / "activity" / "activity.tcl").read_text().splitlines():
            match = ACTIVITY.match(line)
            if match:
                activity[match.group(1)] = float(match.group(2))
        clock = 0.0
        for name in regfiles:
            for pin in ("rclk", "wclk"):
                key = f"{name}.{pin}"
                if key not in activity:
                    raise Fault(f"{folder}: no activity at {key}")
                # toggles per second, half of them rising
                clock += activity[key] / 2.0 * (energy[0] + energy[1]) * 1e-12 * 1000.0
        groups["clock_pins"] = clock
        groups["regfile_other"] -= clock

    groups["fixed"] = total - listed
    if groups["fixed"] < -0.01:
        raise Fault(f"{folder}: instances add up to {listed:.2f} mW, over the reported {total:.2f} mW")
    drops = {}
    for rail in RAILS:
        found = [DROP.match(line.strip()) for line in (folder / "ir" / f"{rail}.log").read_text().splitlines()]
        found = [match for match in found if match]
        if len(found) != 1:
            raise Fault(f"{folder}: {len(found)} drop lines in ir/{rail}.log, one expected")
        drops[rail] = float(found[0].group(1))
    return groups, total, drops


def read_column(port, top, partitions):
    """One run and grade: partition, the top's own cells and the block"""
    port_groups, port_total, port_drops = read_level(port)
    top_groups, block_total, top_drops = read_level(top)
    # The top's report counts each partition at the partition's own
    # figure, which the top's instance list leaves out.
    top_groups["fixed"] -= partitions * port_total
    top_total = block_total - partitions * port_total
    block = {key: partitions * port_groups[key] + top_groups[key] for key, _ in GROUPS}
    return {
        "partition": {"groups": {key: port_groups[key] for key, _ in GROUPS}, "total": port_total, "drops": port_drops},
        "top": {"groups": {key: top_groups[key] for key, _ in GROUPS}, "total": top_total, "drops": top_drops},
        "block": {"groups": block, "total": block_total,
                  "drops": {rail: port_drops[rail] + top_drops[rail] for rail in RAILS}},
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("columns", nargs="*", metavar="LABEL=PORT,TOP",
                        help="a run and grade: the sign-off folders of its partition and its top")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--title", default="Power at the sign-off workload by group, mW")
    parser.add_argument("--partitions", type=int, default=4, help="partition instances in the block")
    parser.add_argument("--volts", type=float, default=0.7, help="supply, for the current per rail")
    parser.add_argument("--baseline", action="append", default=[], metavar="JSON[:LABEL]",
                        help="columns saved by --save, put first (only LABEL's if given)")
    parser.add_argument("--save", help="JSON file for the columns read from sign-off folders")
    args = parser.parse_args()

    columns = []
    try:
        for baseline in args.baseline:
            path, _, only = baseline.partition(":")
            saved = json.loads(Path(path).read_text())["columns"]
            if only and only not in saved:
                raise Fault(f"{path}: no column {only}")
            columns += [(label, saved[label]) for label in saved if not only or label == only]
        read = {}
        for column in args.columns:
            label, _, folders = column.partition("=")
            port, top = folders.split(",")
            read[label] = read_column(port, top, args.partitions)
            columns.append((label, read[label]))
        if not columns:
            raise Fault("no column given")
        if args.save:
            note = ("Generated by doc/tables/power_groups.py --save from the sign-off folders of "
                    + ", ".join(args.columns) + "; do not edit")
            Path(args.save).write_text(json.dumps({"generated": note, "columns": read}, indent=1) + "\n")
    except (Fault, OSError, KeyError, ValueError) as error:
        sys.exit(f"power_groups: {error}")

    header = ["Group"]
    rows = [[title] for _, title in GROUPS]
    rows += [["Total"], [f"Current per rail at {args.volts:g} V, mA"]]
    rows += [[f"Static drop on {rail}, % (block: sum)"] for rail in RAILS]
    for label, column in columns:
        for part in ("partition", "top", "block"):
            header.append(f"{label}, {part}")
            figures = column[part]
            for row, (key, _) in zip(rows, GROUPS):
                row.append(f"{figures['groups'][key]:.2f}")
            rows[len(GROUPS)].append(f"{figures['total']:.2f}")
            rows[len(GROUPS) + 1].append(f"{figures['total'] / args.volts:.1f}")
            for index, rail in enumerate(RAILS):
                rows[len(GROUPS) + 2 + index].append(f"{figures['drops'][rail]:.2f}")
        print(f"power_groups: {label}: partition {column['partition']['total']:.1f} mW, "
              f"top's own {column['top']['total']:.1f} mW, block {column['block']['total']:.1f} mW")

    command = "python3 doc/tables/power_groups.py " + " ".join(shlex.quote(item) for item in sys.argv[1:])
    rule = "   " + "-" * 76
    name = Path(args.out).name
    text = (f"..\n{rule}\n   {name}\n   Generated by doc/tables/power_groups.py from the sign-off folders "
            f"and saved columns below\n{rule}\n\n   Do not edit: run '{command}'.\n\n" + table(args.title, header, rows))
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
