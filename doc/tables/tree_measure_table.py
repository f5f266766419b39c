#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tree_measure_table.py
# Table of tree-stage figures, before against after
# ----------------------------------------------------------------------------
"""Print an RST table of two tree-stage measurements (make port-tree-measure
or top-tree-measure): each figure at SS and FF in the functional mode, and
the hold figures of the shift mode, before and after, with the change."""

import argparse
import pathlib
import sys


def read(folder, level, stage, mode, corner):
    path = pathlib.Path(folder) / f"{level}_{stage}_{mode}_{corner}.tsv"
    if not path.is_file():
        sys.exit(f"tree_measure_table: no {path}")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split("\t")
        if len(parts) != 2:
            sys.exit(f"tree_measure_table: {path}:{number}: unreadable line")
        name, value = parts
        figures[name] = None if value == "none" else float(value)
    return figures


def cell(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["port", "top"])
    parser.add_argument("--before", required=True)
    parser.add_argument("--before-stage", default="3_cts")
    parser.add_argument("--after", required=True)
    parser.add_argument("--after-stage", default="3_cts")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    rows = []
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            before = read(args.before, args.level, args.before_stage, mode, corner)
            after = read(args.after, args.level, args.after_stage, mode, corner)
            if set(before) != set(after):
                sys.exit(f"tree_measure_table: figures differ between the folders at {mode} {corner}")
            for name in before:
                # The shift mode repeats the clock figures and its setup
                # has the 10 ns period; only its hold is shown.
                if mode == "shift" and not name.startswith("hold."):
                    continue
                old, new = before[name], after[name]
                change = "" if old is None or new is None else f"{new - old:+.1f}"
                rows.append((f"{mode} {corner}", name, cell(old), cell(new), change))

    headers = ("Mode", "Figure (ps)", "Before", "After", "Change")
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(5)]
    rule = "  ".join("=" * width for width in widths)
    print(f".. table:: {args.title}")
    print()
    print("   " + rule)
    print("   " + "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip())
    print("   " + rule)
    for row in rows:
        print("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print("   " + rule)


if __name__ == "__main__":
    main()
