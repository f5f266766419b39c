# ----------------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

MARGIN       = 64
MAX_LENGTH   = 600
HALF_PERIOD  = 5
PHYSICAL     = ("TAPCELL_", "FILLER", "DECAP")
RESET_PORTS  = re.compile(r"(rst_n|resetn)$")


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Chain lists
# ----------------------------------------------------------------------------

def read_chains(path):
    header = re.compile(r"chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$")
    chains = {}
    current = None
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        match = header.match(line)
        if match:
            bit, clock, length = int(match[1]), match[2], int(match[3])
            if bit in chains:
                fail(f"{path}:{number}: chain {bit} listed twice")
            current = {"clock": clock, "length": length, "flops": []}
            chains[bit] = current
        elif line.startswith("  ") and current is not None and " " not in line.strip():
            current["flops"].append(line.strip())
        else:
            fail(f"{path}:{number}: unparsed line: {line!r}")
    if not chains:
        fail(f"{path}: no chain")
    for bit, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {bit} says {chain['length']} flops and lists {len(chain['flops'])}")
        if chain["length"] > MAX_LENGTH:
            fail(f"{path}: chain {bit} has {chain['length']} flops, more than {MAX_LENGTH}")
    return chains


# ----------------------------------------------------------------------------
# Netlist ports and cells
# ----------------------------------------------------------------------------

def read_ports(path, module):
    text = Path(path).read_text()
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    if not start:
        fail(f"{path}: module {module} not found")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", body, re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    if not ports:
        fail(f"{path}: module {module} has no ports")
    return ports


def used_masters(paths):
    masters = set()
    defined = set()
    for path in paths:
        text = Path(path).read_text()
        defined.update(re.findall(r"^module (\w+)", text, re.M))
        masters.update(re.findall(r"^\s+(\w+)\s+\S+\s*\(", text, re.M))
    return masters - defined


def cell_models(library_file, masters, model_files, out):
    text = Path(library_file).read_text()
    modules = {name: body for body, name in re.findall(r"^(module (\w+)\(.*?^endmodule\n)", text, re.M | re.S)}
    modelled = set()
    for path in model_files:
        modelled.update(re.findall(r"^module (\w+)", Path(path).read_text(), re.M))
    missing = []
    with open(out, "w") as models:
        for master in sorted(masters - modelled):
            if master.startswith("ICG"):
                models.write(clock_gate_model(master))
            elif master in modules:
                models.write(modules[master])
            elif master.startswith(PHYSICAL):
                models.write(f"module {master}();\nendmodule\n")
            else:
                missing.append(master)
    if missing:
        fail(f"no simulation model for {' '.join(missing)}")


# Liberty's conversion gives no model of the kit's clock gates, whose
# latch holds the enable while the clock is high.
def clock_gate_model(master):
    return (f"module {master}(input CLK, input ENA, input SE, output GCLK);\n"
            "  reg enable;\n"
            "  always @(CLK or ENA or SE)\n"
            "    if (!CLK) enable = ENA | SE;\n"
            "  assign GCLK = CLK & enable;\n"
            "endmodule\n")


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def write_bench(path, module, ports, clocks, width, cycles, stimulus, result):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for clock in clocks:
        lines.append(f"  reg {clock}_enable = 1'b0;")
    lines += ["  reg clock_source = 1'b0;",
              f"  reg [{width - 1}:0] scan_in = '0;",
              f"  wire [{width - 1}:0] scan_out;",
              f"  reg [{width + len(clocks) - 1}:0] stimulus [0:{cycles - 1}];",
              "  integer cycle;",
              "  integer log;", "",
              f"  always #{HALF_PERIOD} clock_source = ~clock_source;", ""]

    connections = []
    for name, (direction, bits) in sorted(ports.items()):
        if name in clocks:
            connections.append(f".{name}(clock_source & {name}_enable)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name in ("scan_en", "scan_mode") or RESET_PORTS.search(name):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({bits}'d0)")
    lines.append(f"  {module} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]

    # Inputs and clock enables change 1 ns after a falling edge, where each
    # clock is low, and the outputs are read just before.
    enables = "{" + ", ".join(f"{clock}_enable" for clock in reversed(clocks)) + "}"
    lines += ["  initial begin",
              f"    $readmemb(\"{stimulus}\", stimulus);",
              f"    log = $fopen(\"{result}\", \"w\");",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      #1;",
              "      $fdisplay(log, \"%0d %b\", cycle, scan_out);",
              f"      {{{enables}, scan_in}} = stimulus[cycle];",
              f"      #{2 * HALF_PERIOD - 1};",
              "    end",
              "    $fdisplay(log, \"done\");",
              "    $fclose(log);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Patterns and expected outputs
# ----------------------------------------------------------------------------

# One phase per clock, with only that clock running, so a chain that holds a
# flop of another clock stops shifting and fails.
def make_patterns(chains, clocks, width, seed):
    generator = random.Random(seed)
    rows = []
    phases = []
    for index, clock in enumerate(clocks):
        length = max(chain["length"] for chain in chains.values() if chain["clock"] == clock)
        start = len(rows)
        for _ in range(length + MARGIN):
            bits = [generator.randint(0, 1) for _ in range(width)]
            rows.append((1 << index, bits))
        phases.append((clock, start, len(rows)))
    return rows, phases


def check_outputs(result, chains, rows, phases, width):
    observed = {}
    done = False
    for line in read_lines(result):
        match = re.fullmatch(rf"(\d+) ([01xzXZ]{{{width}}})", line)
        if match:
            observed[int(match[1])] = match[2][::-1]
        elif line == "done" and not done:
            done = True
        else:
            fail(f"unparsed result line: {line!r}")
    if not done or len(observed) != len(rows):
        fail(f"simulation stopped after {len(observed)} of {len(rows)} cycles")

    # Output at cycle j is the input of cycle j - L, inverted once per flop
    # because every scan flop shifts through QN.
    errors = []
    failed = set()
    checked = 0
    for clock, start, end in phases:
        for bit, chain in sorted(chains.items()):
            if chain["clock"] != clock:
                continue
            length = chain["length"]
            wrong = 0
            for cycle in range(start + length, end):
                expected = rows[cycle - length][1][bit] ^ (length & 1)
                value = observed[cycle][bit]
                checked += 1
                if value != str(expected):
                    wrong += 1
                    if wrong <= 3:
                        errors.append(f"chain {bit} ({clock}, {length} flops): cycle {cycle} gave {value}, expected {expected}")
            if wrong > 3:
                errors.append(f"chain {bit}: {wrong} wrong bits in all")
            if wrong:
                failed.add(bit)
    return errors, failed, checked


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Flushes a pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", nargs="+", required=True, help="level's netlist, then any partition's")
    parser.add_argument("--chains", required=True, help="the level's own chain list")
    parser.add_argument("--partition-chains", help="chain list of the partition")
    parser.add_argument("--partition-copies", type=int, default=0,
                        help="copies whose chains take top bits from 0 up, one block of bits each")
    parser.add_argument("--cells", required=True, help="cell models converted from Liberty")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in args.netlist + args.models + [args.cells]:
        if not Path(path).is_file():
            fail(f"missing input {path}")

    chains = read_chains(args.chains)
    if args.partition_copies:
        if not args.partition_chains:
            fail("--partition-copies needs --partition-chains")
        partition = read_chains(args.partition_chains)
        block = len(partition)
        if sorted(partition) != list(range(block)):
            fail(f"{args.partition_chains}: chain bits are not 0 to {block - 1}")
        for copy in range(args.partition_copies):
            for bit, chain in partition.items():
                if copy * block + bit in chains:
                    fail(f"chain {copy * block + bit} is both the top's and a partition's")
                chains[copy * block + bit] = chain

    ports = read_ports(args.netlist[0], args.top)
    width = ports.get("scan_in", ("input", 0))[1]
    if ports.get("scan_out", ("input", 0)) != ("output", width) or width == 0:
        fail(f"{args.top}: scan_in and scan_out missing or of unequal width")
    if sorted(chains) != list(range(width)):
        missing = sorted(set(range(width)) - set(chains))
        fail(f"chains do not cover scan_in[{width - 1}:0] exactly (missing {missing})")
    clocks = sorted({chain["clock"] for chain in chains.values()})
    for clock in clocks:
        if ports.get(clock, ("output", 0))[0] != "input":
            fail(f"chain clock {clock} is no input of {args.top}")

    models = work / "cells.v"
    cell_models(args.cells, used_masters(args.netlist), args.models, models)

    rows, phases = make_patterns(chains, clocks, width, args.seed)
    stimulus = work / "stimulus.txt"
    stimulus.write_text("".join(
        format(enable, f"0{len(clocks)}b") + "".join(str(bit) for bit in reversed(bits)) + "\n"
        for enable, bits in rows))
    result = work / "result.txt"
    result.unlink(missing_ok=True)
    bench = work / "scan_shift_tb.v"
    write_bench(bench, args.top, ports, clocks, width, len(rows), stimulus, result)

    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(path).resolve()) for path in
                                   [models] + args.models + args.netlist + [bench]) + "\n")
    command = shlex.split(args.simulator) + ["-f", str(file_list)]
    log = work / "simulation.log"
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=work).returncode
    if status != 0:
        print("".join(log.read_text().splitlines(True)[-20:]))
        fail(f"simulator exited with {status}, see {log}")

    errors, failed, checked = check_outputs(result, chains, rows, phases, width)
    for clock, start, end in phases:
        count = sum(1 for chain in chains.values() if chain["clock"] == clock)
        print(f"scan_shift: {args.top} clock {clock}: {count} chains, {end - start} shift cycles at "
              f"{2 * HALF_PERIOD} ns, scan_mode=1 scan_en=1")
    lengths = [chain["length"] for chain in chains.values()]
    print(f"scan_shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {checked} bits compared")
    if errors:
        for error in errors:
            print(f"scan_shift:   {error}")
        fail(f"{len(failed)} of {len(chains)} chains shift wrongly")
    print(f"scan_shift: PASS {args.top}")


if __name__ == "__main__":
    main()
