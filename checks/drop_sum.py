# ----------------------------------------------------------------------------
# drop_sum.py
# Static drop of both levels added per rail
# ----------------------------------------------------------------------------

import argparse
import csv
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def fail(message):
    print(f"drop_sum: FAIL: {message}")
    sys.exit(1)


# Worst drop of one rail and where it is, from the drop analysis's pin voltages
def worst_drop(folder, rail, volts):
    path = Path(folder) / f"{rail}.voltage.csv"
    if not path.is_file():
        fail(f"missing {path}")
    worst = None
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unexpected header in {path}: {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                fail(f"{path}:{number}: unparsed line {row}")
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path}:{number}: unparsed line {row}")
            drop = volts - voltage if rail == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], x, y)
    if worst is None:
        fail(f"no pin voltages in {path}")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Adds the worst static drop of the partition and the top per rail.")
    parser.add_argument("--partition", required=True, help="partition's drop analysis folder")
    parser.add_argument("--top", required=True, help="top's drop analysis folder")
    parser.add_argument("--volts", type=float, required=True, help="supply of the analysed corner")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit of the sum per rail")
    args = parser.parse_args()

    print(f"drop_sum: worst drop per rail in % of {args.volts:.3f} V, limit {args.limit_pct:.1f}% for the sum")
    print(f"  {'rail':5} {'partition':>10} {'top':>8} {'sum':>8}  worst top pin")
    over = []
    for rail in RAILS:
        partition = worst_drop(args.partition, rail, args.volts)
        top = worst_drop(args.top, rail, args.volts)
        partition_pct = 100.0 * partition[0] / args.volts
        top_pct = 100.0 * top[0] / args.volts
        total = partition_pct + top_pct
        print(f"  {rail:5} {partition_pct:9.3f}% {top_pct:7.3f}% {total:7.3f}%  {top[1]} at ({top[2]:.1f}, {top[3]:.1f}) um")
        if total > args.limit_pct:
            over.append(f"{rail} {total:.3f}%")
    if over:
        fail("over the limit: " + ", ".join(over))
    print("drop_sum: PASS")


if __name__ == "__main__":
    main()
