#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv.py
# eqcheck job of a netlist against the RTL
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def without_ports(text, top, ports):
    # Each removed output stays as an inner wire of the same name
    module = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit(f"equiv: module {top} not found in the netlist")
    names = [name.strip() for name in module.group(1).split(",")]
    kept = [name for name in names if name.lstrip("\\").split()[0] not in ports]
    text = text[:module.start(1)] + ", ".join(kept) + text[module.end(1):]
    for port in ports:
        text = re.sub(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                      r"wire\1" + port + ";", text, count=1)
    return text


def main():
    parser = argparse.ArgumentParser(description="Proves a netlist equal to its RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--libraries", type=Path, required=True, help="list written by synthesis")
    parser.add_argument("--stages", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses links and inputs in its own folder
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    libraries = [os.path.realpath(line) for line in args.libraries.read_text().split() if line]
    shutil.copytree(os.path.realpath(args.stages), inputs / "stages")

    netlist = args.netlist.read_text()
    if args.remove_port:
        netlist = without_ports(netlist, args.top, args.remove_port)
    (inputs / "net.v").write_text(netlist)

    reference = ["gatesyn", "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
                 "--findings", str(work / "findings.txt"), "--threads", str(args.threads)]
    for library in libraries:
        reference += ["--lib", library]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    reference += [os.path.realpath(name) for name in args.files]
    with open(work / "ref.log", "w") as log:
        if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"equiv: the reference was not written, see {work / 'ref.log'}")

    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if constants:
        job.append("constants: {" + constants + "}")
    if len(args.clock) > 1:
        job.append("control_rule: off")
    if args.ignore_cell:
        job.append("ignored_cells: [" + ", ".join(args.ignore_cell) + "]")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "not run")
    print(f"equiv: {args.top}: {verdict} (eqcheck exit {result.returncode})")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
