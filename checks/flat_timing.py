# ----------------------------------------------------------------------------
# flat_timing.py
# Flat timing of the top with its partitions
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
SCRIPT  = Path(__file__).with_name("flat_timing.tcl")
FIGURE  = re.compile(r"figure (\w+) (\w+) setup (\S+) (\S+) hold (\S+) (\S+)$")
PATH    = re.compile(r"path (\w+) (\w+) (setup|hold) (\d+) (\S+) (\S+) (\S+) (\S+) (\S+)$")


def fail(message):
    print(f"flat_timing: FAIL: {message}")
    sys.exit(1)


def run_session(tool, environment, log):
    command = shlex.split(tool) + [str(SCRIPT)]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}).returncode
    figures = {}
    paths = []
    for line in Path(log).read_text().splitlines():
        if line.startswith(("Error", "[ERROR")):
            fail(f"{line} (see {log})")
        if line.startswith("figure"):
            match = FIGURE.match(line)
            if not match:
                fail(f"unparsed line in {log}: {line!r}")
            values = [float(value) for value in match.groups()[2:]]
            figures[(match[1], match[2])] = dict(zip(("setup_wns", "setup_tns", "hold_wns", "hold_tns"), values))
        if line.startswith("path "):
            match = PATH.match(line)
            if not match:
                fail(f"unparsed line in {log}: {line!r}")
            paths.append(match.groups())
    if status != 0:
        fail(f"timing session exited with {status}, see {log}")
    return figures, paths


# Five worst endpoints of each mode, corner and side, flat and top alone
def write_paths(path, rows):
    with open(path, "w") as output:
        output.write("view,mode,corner,side,rank,slack_ps,start,start_kind,end,end_kind\n")
        for view, fields in rows:
            output.write(",".join((view,) + tuple(fields)) + "\n")
    print(f"flat_timing: five worst endpoints of each mode, corner and side in {path}")


# Sign-off's figures of the top alone, where its report exists
def signoff_figures(report, mode, corner):
    if not report or not Path(report).is_file():
        return None
    figures = json.loads(Path(report).read_text()).get("figures", {})
    found = {}
    for side in ("setup", "hold"):
        for name in (f"{side}_slack_{mode}_{corner}_ns", f"{side}_slack_{mode}_{corner.lower()}_ns"):
            if name in figures:
                found[f"{side}_wns"] = 1000.0 * float(figures[name])
    return found or None


def main():
    parser = argparse.ArgumentParser(description="Times the top with its partitions linked flat.")
    parser.add_argument("--tool", required=True, help="timing tool command that runs a Tcl script")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path with CORNER in place of the corner")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True, help="path with CORNER in place of the corner")
    parser.add_argument("--partition-views", help="Liberty path with CORNER in place of the corner")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE for each mode")
    parser.add_argument("--clocks", choices=("ideal", "propagated"), required=True)
    parser.add_argument("--estimated", action="store_true", help="parasitics are placement estimates")
    parser.add_argument("--report", help="sign-off report of the top")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    inputs = [args.top_netlist, args.partition_netlist]
    for corner in CORNERS:
        inputs += [path.replace("CORNER", corner) for path in (args.top_spef, args.partition_spef, args.partition_views)
                   if path]
    modes = dict(entry.split("=", 1) for entry in args.sdc)
    inputs += modes.values()
    for path in inputs:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    common = {"TOP": args.top, "TOP_NETLIST": args.top_netlist, "TOP_SPEF": args.top_spef, "CLOCKS": args.clocks,
              "CORNERS": " ".join(CORNERS)}
    flat = {}
    alone = {}
    paths = []
    for mode, sdc in modes.items():
        session = {**common, "MODE": mode, "SDC": sdc}
        figures, found = run_session(args.tool, {**session, "PARTITION_NETLIST": args.partition_netlist,
                                                 "PARTITION_SPEF": args.partition_spef,
                                                 "PARTITION_INSTANCES": " ".join(args.instances)},
                                     work / f"flat_{mode}.log")
        flat.update(figures)
        paths += [("flat", fields) for fields in found]
        if args.partition_views:
            figures, found = run_session(args.tool, {**session, "BLOCK_VIEWS": args.partition_views},
                                         work / f"top_{mode}.log")
            alone.update(figures)
            paths += [("top", fields) for fields in found]
    for (mode, corner) in flat:
        for side in ("setup", "hold"):
            if not any(view == "flat" and fields[:3] == (mode, corner, side) for view, fields in paths):
                fail(f"no worst paths listed for {mode} {corner} {side}")
    write_paths(work / "worst_paths.csv", paths)

    if args.estimated:
        print("flat_timing: parasitics ESTIMATED from placement, not extracted; clocks "
              f"{args.clocks}. Figures are estimates until the final layouts exist.")
    print("flat_timing: slack in ps, flat design against the top alone on partition views")
    print(f"  {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9}"
          f" {'top setup':>10} {'top hold':>9} {'source':>8}")
    negative = []
    for mode in modes:
        for corner in CORNERS:
            if (mode, corner) not in flat or (args.partition_views and (mode, corner) not in alone):
                fail(f"no figures for {mode} {corner}")
            figures = flat[(mode, corner)]
            reference = signoff_figures(args.report, mode, corner)
            source = "signoff"
            if reference is None:
                reference = alone.get((mode, corner), {})
                source = "own STA" if reference else "none"
            print(f"  {mode:6} {corner:6} {figures['setup_wns']:10.1f} {figures['setup_tns']:10.1f}"
                  f" {figures['hold_wns']:9.1f} {figures['hold_tns']:9.1f}"
                  f" {reference.get('setup_wns', float('nan')):10.1f} {reference.get('hold_wns', float('nan')):9.1f}"
                  f" {source:>8}")
            for side in ("setup", "hold"):
                if figures[f"{side}_wns"] < 0:
                    negative.append(f"{side} {mode} {corner} {figures[f'{side}_wns']:.1f} ps")
    if negative:
        fail("negative slack: " + ", ".join(negative) + f" (paths in {work}/flat_*.log)")
    print("flat_timing: PASS")


if __name__ == "__main__":
    main()
