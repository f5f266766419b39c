#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slack_groups.py
# Worst slack by path group from per-endpoint slacks
# ----------------------------------------------------------------------------

"""Prints the worst setup or hold slack of each path group of one level,
from the per-endpoint slack rows of the sign-off command's sta.tsv files,
and writes a table of several runs side by side."""

import argparse
import re
import sys

# Groups in order of report; a path joins the first group that it matches.
# Each test takes the endpoint and the startpoint names.
GROUPS = {
    "msrx_port": [
        ("window loop", lambda end, start: end.startswith("u_replay_update.result_")
         and start.startswith("u_replay_update.result_")),
        ("stage 5 PN to BAD_TAG_COUNT", lambda end, start: end.startswith("u_port_regs.bad_tag_count")
         and start.startswith("u_sc_lookup.pn5")),
        ("window read gates", lambda end, start: is_gate(end, "u_win_", "u_read_gate")),
        ("window write gates", lambda end, start: is_gate(end, "u_win_", "u_write_gate")),
        ("table read gates", lambda end, start: is_gate(end, "u_sc_lookup.", "u_read_gate")),
        ("table write gates", lambda end, start: is_gate(end, "u_sc_lookup.", "u_write_gate")),
        ("register file read", lambda end, start: "/rdata_out" in start),
        ("register file write", lambda end, start: "u_macro/" in end),
        ("MAC head ports", lambda end, start: is_port(end, start, "mac_")),
        ("engine ports", lambda end, start: is_port(end, start, "desc_", "vrd_", "res_")),
        ("counter and configuration links", lambda end, start: is_port(end, start, "cnt_", "cfg_", "rst_n")),
        ("scan ports", lambda end, start: is_port(end, start, "scan_")),
        ("other registers", lambda end, start: True),
    ],
    "msrx_top": [
        ("MAC head ports", lambda end, start: is_port(end, start, "mac")),
        ("engine ports", lambda end, start: is_port(end, start, "gcm")),
        ("AHB-Lite ports", lambda end, start: is_port(end, start, "ahb_")),
        ("scan ports", lambda end, start: is_port(end, start, "scan_")),
        ("AHB crossing registers", lambda end, start: end.startswith("u_ahb_cdc.") != start.startswith("u_ahb_cdc.")
         or (end.startswith("u_ahb_cdc.") and start.startswith("u_ahb_cdc."))),
        ("counter memory read", lambda end, start: "u_sram.u_macro/rd_out" in start),
        ("counter memory write", lambda end, start: "u_sram.u_macro/" in end),
        ("counter read-modify-write", lambda end, start: end.startswith("u_cnt_bank") and start.startswith("u_cnt_bank")),
        ("partition pins", lambda end, start: end.startswith("u_port") and "/" in end
         or start.startswith("u_port") and "/" in start),
        ("other registers", lambda end, start: True),
    ],
}


def is_gate(end, unit, gate):
    """A register file clock gate's enable, by unit and clock pin"""
    return unit in end and f".{gate}.u_icg/" in end


def is_port(end, start, *prefixes):
    return any(("/" not in name and "." not in name and name.startswith(prefixes))
               for name in (end, start))


def read_slacks(path, kind):
    rows = []
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != kind:
                continue
            if len(fields) < 7:
                sys.exit(f"{path}: unparsed slack row: {line.strip()}")
            rows.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        sys.exit(f"{path}: no {kind} slack rows")
    return rows


def worst_by_group(rows, level):
    worst = {}
    for slack, end, start in rows:
        for name, test in GROUPS[level]:
            if test(end, start):
                if name not in worst or slack < worst[name][0]:
                    worst[name] = (slack, end, start)
                break
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+",
                        help="LABEL=PATH[,PATH...]: a column, the worst of the sta.tsv files given")
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--kind", default="max", choices=["max", "min"])
    parser.add_argument("--rst", help="write a table to this file")
    parser.add_argument("--caption", default="Worst slack by path group")
    args = parser.parse_args()

    columns = []
    for item in args.reports:
        label, _, paths = item.partition("=")
        rows = [row for path in paths.split(",") for row in read_slacks(path, args.kind)]
        columns.append((label, worst_by_group(rows, args.level)))

    names = [name for name, _ in GROUPS[args.level]]
    for label, worst in columns:
        print(f"== {label}")
        for name in names:
            if name in worst:
                slack, end, start = worst[name]
                print(f"{slack:8.1f}  {name:34s} {end} <- {start}")
    if args.rst:
        write_table(args.rst, args.caption, names, columns)


def write_table(path, caption, names, columns):
    header = ["Path group"] + [label for label, _ in columns]
    rows = [[name] + [f"{worst[name][0]:+.1f} ps" if name in worst else "--" for _, worst in columns]
            for name in names]
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by doc/tables/slack_groups.py; do not edit.", "",
             f".. table:: {caption}", "", "   " + rule,
             "   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(),
             "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
