# ----------------------------------------------------------------------------
# hold_cause.py
# Top hold before repair, estimate gap and buffers by group
# ----------------------------------------------------------------------------

import argparse
import csv
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

from cell_kinds import Fault, classify
from pin_table import table

MODES  = (("func", "functional"), ("shift", "shift"))
GROUPS = (("scan", "Scan inputs"), ("partition", "Partition data pins"), ("memory", "Memory pins"),
          ("crossing", "clk to hclk and hclk to clk"), ("reset_bypass", "scan_mode reset bypass"),
          ("bus_port", "Bus ports"), ("port", "Other ports"), ("logic", "Other logic"),
          ("unknown", "No endpoint found"))

# Endpoints within this much of zero hold slack in the flow's estimate are
# those whose gap to sign-off matters.
NEAR_PS = 45.0


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_tsv(path):
    try:
        with open(path) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    if not rows:
        raise Fault(f"{path}: no rows")
    return rows


# Sign-off's facts file holds each endpoint's worst hold slack as
# 'slack min KIND FLAG NS ENDPOINT STARTPOINT'.
def signoff_hold(signoff_dir, mode):
    path = Path(signoff_dir) / "timing" / mode / "FF" / "sta.tsv"
    slacks = {}
    try:
        with open(path) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if fields[:2] == ["slack", "min"]:
                    if len(fields) < 6:
                        raise Fault(f"{path}: unreadable slack line: {line.strip()}")
                    slacks[fields[5]] = float(fields[4]) * 1000.0
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    if not slacks:
        raise Fault(f"{path}: no hold slack lines")
    return slacks


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def ps(value):
    return f"{value:.1f}"


def count(value):
    return f"{value:,}"


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def scan_rows(before_dir, margin):
    rows = []
    for mode, label in MODES:
        pairs = read_tsv(Path(before_dir) / f"before_repair_{mode}_scan_pairs.tsv")
        slacks = [float(row["slack_ps"]) for row in pairs]
        linked = [row for row in pairs if row["same_leaf"] != ""]
        skews = [abs(float(row["skew_ps"])) for row in linked]
        same = sum(row["same_leaf"] == "1" for row in linked)
        rows.append((label, count(len(slacks)), ps(min(slacks)), ps(statistics.median(slacks)),
                     count(sum(value < 0 for value in slacks)), count(sum(value < margin for value in slacks)),
                     f"{count(same)} of {count(len(linked))}", ps(statistics.median(skews)), ps(max(skews))))
    return rows


def gap_rows(measure_dir, signoff_dir, margins):
    rows = []
    for mode, label in MODES:
        signoff = signoff_hold(signoff_dir, mode)
        gaps = defaultdict(list)
        at_margin = defaultdict(list)
        for row in read_tsv(Path(measure_dir) / f"global_route_{mode}_endpoints.tsv"):
            slack = float(row["slack_ps"])
            if row["endpoint"] not in signoff or slack >= NEAR_PS:
                continue
            gap = slack - signoff[row["endpoint"]]
            gaps[row["group"]].append(gap)
            if margins[mode] <= slack < margins[mode] + 5.0:
                at_margin[row["group"]].append(gap)
        for group, group_label in GROUPS:
            values = gaps.get(group)
            if not values:
                continue
            near = at_margin.get(group)
            rows.append((label, group_label, count(len(values)), ps(statistics.mean(values)),
                         ps(percentile(values, 0.99)), ps(max(values)),
                         f"{ps(max(near))} ({count(len(near))})" if near else "none"))
    return rows


# Each endpoint's group is that of the flow's list; sign-off gives its slack.
def signoff_rows(measure_dir, signoff_dir):
    rows = []
    for mode, label in MODES:
        signoff = signoff_hold(signoff_dir, mode)
        slacks = defaultdict(list)
        for row in read_tsv(Path(measure_dir) / f"global_route_{mode}_endpoints.tsv"):
            if row["endpoint"] in signoff:
                slacks[row["group"]].append(signoff[row["endpoint"]])
        for group, group_label in GROUPS:
            values = slacks.get(group)
            if values:
                rows.append((label, group_label, count(len(values)), ps(min(values)),
                             count(sum(value < 10.0 for value in values))))
    return rows


def buffer_rows(measure_dir, level_dir):
    _, kinds, _, estimated = classify(level_dir, "msrx_top")
    rows = []
    totals = Counter()
    for mode, label in MODES:
        groups = {row["buffer"]: (row["group"], row["master"])
                  for row in read_tsv(Path(measure_dir) / f"global_route_{mode}_buffers.tsv")}
        counts = Counter()
        kit = 0
        for name, kind in kinds.items():
            if kind != f"hold_{mode}":
                continue
            if name not in groups:
                raise Fault(f"hold buffer {name} of the final layout is missing from the {mode} group list")
            group, master = groups[name]
            counts[group] += 1
            kit += master.startswith("HB")
        totals.update(counts)
        rows.append((label, *(count(counts[group]) for group, _ in GROUPS), count(sum(counts.values())),
                     count(kit)))
    rows.append(("both", *(count(totals[group]) for group, _ in GROUPS), count(sum(totals.values())), ""))
    return rows, estimated


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Top hold before repair, estimate gap and buffers by path group")
    parser.add_argument("out", metavar="OUT", help="reStructuredText file to write")
    parser.add_argument("--run", required=True, help="the run that made the layout, as the documents name it")
    parser.add_argument("--before", required=True, help="tree stage folder with the before_repair_*.tsv files")
    parser.add_argument("--measure", required=True, help="folder of hold_measure.tcl on the global route stage")
    parser.add_argument("--signoff", required=True, help="sign-off folder of msrx_top")
    parser.add_argument("--level", required=True, help="the top's build folder, for the mode of each hold buffer")
    parser.add_argument("--margin", type=float, nargs=2, required=True, metavar=("FUNC", "SHIFT"),
                        help="hold margin of each mode's repair, in ps")
    arguments = parser.parse_args()
    margins = dict(zip(("func", "shift"), arguments.margin))

    text = table(f"Top scan inputs at the tree stage before hold repair, FF, run {arguments.run}",
                 ("Mode", "Scan inputs", "Worst ps", "Median ps", "Below 0", f"Below {margins['func']:g} ps",
                  "Pairs on one leaf", "Median skew ps", "Largest skew ps"),
                 scan_rows(arguments.before, margins["func"]))
    text += "\n" + table(f"Flow estimate at global route less sign-off FF hold, ps, run {arguments.run}",
                         ("Mode", "Path group", "Endpoints", "Mean", "99th percentile", "Largest",
                          "Largest at the margin (endpoints)"),
                         gap_rows(arguments.measure, arguments.signoff, margins))
    text += "\n" + table(f"Sign-off FF hold by path group, run {arguments.run}",
                         ("Mode", "Path group", "Endpoints", "Worst ps", "Below 10 ps"),
                         signoff_rows(arguments.measure, arguments.signoff))
    rows, estimated = buffer_rows(arguments.measure, arguments.level)
    text += "\n" + table(f"Top hold buffers by repair mode and path group, run {arguments.run}",
                         ("Mode", *(label for _, label in GROUPS), "Total", "Kit hold buffers"), rows)
    if estimated:
        text += ("\nThe stage logs account for a different number of hold buffers than the DEFs hold at "
                 + ", ".join(estimated) + ", so the split by mode there is an estimate.\n")

    out = Path(arguments.out)
    banner = (f"..\n   {'-' * 76}\n   {out.name}\n   Generated by doc/tables/hold_cause.py from run "
              f"{arguments.run}\n   {'-' * 76}\n\n")
    out.write_text(banner + text)
    print(f"hold_cause: wrote {out}")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        sys.exit(f"hold_cause: {fault}")
