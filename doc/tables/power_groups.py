#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py
# Sign-off power of both levels by group
# ----------------------------------------------------------------------------

"""Splits the power that the sign-off command reported for each level into
groups, from its power/instances.tsv, its activity/activity.tcl and its
macro Liberty, and writes one table with a column per run and level. The
top's column holds its own cells and memories; the block is the top's
report, which counts each partition at the partition's report."""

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
    return groups, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("columns", nargs="+", metavar="LABEL=PORT,TOP",
                        help="a run and grade: the sign-off folders of its partition and its top")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--title", default="Power at the sign-off workload by group, mW")
    parser.add_argument("--partitions", type=int, default=4, help="partition instances in the block")
    args = parser.parse_args()

    header = ["Group"]
    cells = {key: [] for key, _ in GROUPS}
    totals = []
    try:
        for column in args.columns:
            label, _, folders = column.partition("=")
            port, top = folders.split(",")
            port_groups, port_total = read_level(port)
            top_groups, block_total = read_level(top)
            # The top's report counts each partition at the partition's own
            # figure, which the top's instance list leaves out.
            top_groups["fixed"] -= args.partitions * port_total
            top_total = block_total - args.partitions * port_total
            header += [f"{label}, partition", f"{label}, top", f"{label}, block"]
            for key, _ in GROUPS:
                block = args.partitions * port_groups[key] + top_groups[key]
                cells[key] += [f"{port_groups[key]:.2f}", f"{top_groups[key]:.2f}", f"{block:.2f}"]
            totals += [f"{port_total:.2f}", f"{top_total:.2f}", f"{block_total:.2f}"]
            print(f"power_groups: {label}: partition {port_total:.1f} mW, top's own {top_total:.1f} mW, "
                  f"block {block_total:.1f} mW")
    except (Fault, OSError, KeyError, ValueError) as error:
        sys.exit(f"power_groups: {error}")

    rows = [[title] + cells[key] for key, title in GROUPS] + [["Total"] + totals]
    command = "python3 doc/tables/power_groups.py " + " ".join(shlex.quote(item) for item in sys.argv[1:])
    rule = "   " + "-" * 76
    name = Path(args.out).name
    text = (f"..\n{rule}\n   {name}\n   Generated by doc/tables/power_groups.py from the sign-off folders below\n"
            f"{rule}\n\n   Do not edit: run '{command}'.\n\n" + table(args.title, header, rows))
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
