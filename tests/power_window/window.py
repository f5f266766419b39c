#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# window.py
# Traffic phase of a level's power workload run, and the check of the
# sign-off configuration's [power] window against it
# ----------------------------------------------------------------------------

"""Builds the level's locked bench with window_tb.sv beside it in Verilator,
with the options and plusargs of the sign-off's power workload run, runs it
and reads the WINDOW and RATE lines that window_tb.sv prints. Writes them as
JSON. With --config, the [power] from_ns and to_ns of that sign-off
configuration (and of the files it includes) must equal the measured first
head and last verdict to the picosecond; anything else fails. --measured
reads an earlier JSON file in place of a run."""

import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MODELS = ["models/ICGx8DC_ASAP7_75t_R.sv", "models/fakeregfile_64x64.sv", "models/fakeram7_128x64.sv"]
LEVELS = {
    "port": ("designs/msrx_port.json", "port_window_tb"),
    "top": ("design.json", "top_window_tb"),
}
# Verilator's options as the sign-off's runs use them, but for the C++
# compiler's optimisation: the bench's large functions took over 20 minutes
# at -O1 or -Os and under 4 at -O0, and the run itself lasts seconds. An
# unchanged model is not built again (--skip-identical).
VERILATOR = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--cc", "--main", "--exe",
             "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
             "--skip-identical", "--build", "-j", "4", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
LINE = re.compile(r"^(WINDOW|RATE) (\S+) (.*)$")


class Fault(Exception):
    pass


def measure(level, plusargs, work, simulator):
    design_file, top = LEVELS[level]
    design = json.loads((ROOT / design_file).read_text())
    files = MODELS + design["files"] + design["bench"]["files"] + ["tests/power_window/window_tb.sv"]
    work.mkdir(parents=True, exist_ok=True)
    if simulator == "verilator":
        command = VERILATOR + ["--Mdir", str(work / "obj"), "--top-module", top, "-o", "bench"] + \
            [str(ROOT / name) for name in files]
        build = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        (work / "build.log").write_text(build.stdout + build.stderr)
        if build.returncode:
            raise Fault(f"build failed, see {work / 'build.log'}")
        command = [str(work / "obj" / "bench"), "+verilator+seed+1"] + plusargs
    else:
        (work / "files.f").write_text("\n".join(str(ROOT / name) for name in files) + "\n")
        command = simulator.split() + ["-f", str(work / "files.f"), "--top", top, "--seed", "1"] + plusargs
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=3600)
    (work / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode or "BENCH PASS" not in run.stdout:
        raise Fault(f"bench run failed, see {work / 'run.log'}")
    result = {"level": level, "plusargs": plusargs, "simulator": simulator}
    for line in run.stdout.splitlines():
        match = LINE.match(line)
        if not match:
            continue
        kind, name, rest = match.groups()
        values = rest.split()
        if kind == "WINDOW" and name == "heads":
            result["heads"], result["verdicts"] = int(values[0]), int(values[2])
        elif kind == "WINDOW":
            result[name] = float(values[0])
        else:
            # The top sums its partitions' or memories' figures: per one
            count = int(values[3]) if len(values) == 4 else 1
            result[name] = {"whole": float(values[0]) / count, "window": float(values[1]) / count}
    for key in ("first_head_ns", "last_verdict_ns", "end_ns", "heads", "regfile_clock_pins"):
        if key not in result:
            raise Fault(f"run printed no {key}, see {work / 'run.log'}")
    if result["first_head_ns"] < 0 or result["last_verdict_ns"] <= result["first_head_ns"]:
        raise Fault(f"no traffic phase found: {result['first_head_ns']} to {result['last_verdict_ns']} ns")
    return result


def configured_window(config):
    """[power] from_ns and to_ns of a configuration and its includes"""
    found = {}

    def walk(path):
        data = tomllib.loads(path.read_text())
        for name in data.get("include", []):
            walk(ROOT / name)
        for key in ("from_ns", "to_ns"):
            if key in data.get("power", {}):
                found[key] = data["power"][key]

    walk(Path(config))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--plusargs", help="the power workload run's plusargs")
    parser.add_argument("--work", help="build folder")
    parser.add_argument("--out", help="JSON file to write")
    parser.add_argument("--measured", help="JSON file of an earlier run, read in place of a run")
    parser.add_argument("--simulator", default="verilator",
                        help="'verilator', as the sign-off runs the bench, or the command of another "
                             "simulator that takes -f FILES --top TOP --seed N and plusargs")
    parser.add_argument("--config", help="sign-off configuration whose [power] window must match")
    args = parser.parse_args()
    try:
        if args.measured:
            result = json.loads(Path(args.measured).read_text())
            if result.get("level") != args.level:
                raise Fault(f"{args.measured} holds level {result.get('level')}, not {args.level}")
        elif args.plusargs and args.work and args.out:
            result = measure(args.level, args.plusargs.split(), Path(args.work), args.simulator)
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).write_text(json.dumps(result, indent=2) + "\n")
        else:
            raise Fault("give --plusargs, --work and --out, or --measured")
        clock = result["regfile_clock_pins"]
        print(f"window: {args.level} {' '.join(result['plusargs'])}: first head {result['first_head_ns']:.3f} ns, "
              f"last verdict {result['last_verdict_ns']:.3f} ns, end {result['end_ns']:.3f} ns; "
              f"register file clock pins per cycle and partition {clock['whole']:.3f} whole, "
              f"{clock['window']:.3f} inside" + (f"; SRAM enable duty {result['sram_enable_duty']['whole']:.3f} "
              f"whole, {result['sram_enable_duty']['window']:.3f} inside" if "sram_enable_duty" in result else ""))
        if args.config:
            window = configured_window(args.config)
            want = {"from_ns": result["first_head_ns"], "to_ns": result["last_verdict_ns"]}
            for key, value in want.items():
                if key not in window:
                    raise Fault(f"{args.config}: no [power] {key}")
                if not isinstance(window[key], (int, float)) or abs(window[key] - value) > 0.0005:
                    raise Fault(f"{args.config}: [power] {key} = {window[key]}, measured {value:.3f}")
            print(f"window: {args.config} matches")
    except (Fault, OSError, KeyError, ValueError, subprocess.TimeoutExpired, tomllib.TOMLDecodeError) as error:
        sys.exit(f"window: FAIL: {error}")


if __name__ == "__main__":
    main()
