# ----------------------------------------------------------------------------
# eco_patch.py
# Functional patch from a new netlist onto a released layout
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){}\s]*)\s*\)")
CONSTANT = re.compile(r"^(\d+)'([bh])([0-9a-fA-F_xz]+)$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", re.S)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def expand(pin, text):
    """Bits of one connection: a net, a constant or a concatenation, MSB first."""
    text = text.strip()
    if text.startswith("{"):
        items = []
        for item in re.findall(r"\\\S+\s|[^,{}\s]+", text):
            items.extend(constant_bits(clean(item)))
    else:
        items = constant_bits(clean(text))
    if len(items) == 1 and not text.startswith("{"):
        return {pin: items[0]}
    width = len(items)
    return {"%s[%d]" % (pin, width - 1 - index): net for index, net in enumerate(items)}


def constant_bits(item):
    match = CONSTANT.match(item)
    if not match:
        return [item]
    width, base, digits = match.groups()
    value = int(digits.replace("_", ""), 2 if base == "b" else 16)
    return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(int(width)))]


def read_lef_pins(paths):
    """Pin directions and supply pins of every cell in the LEF files."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[macro][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins[macro][pin] = "SUPPLY"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


class Netlist:
    def __init__(self, path, lef_pins):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, _, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = clean(name)
                    if high is None:
                        self.ports[name] = direction
                    else:
                        step = 1 if int(high) >= int(low) else -1
                        for bit in range(int(low), int(high) + step, step):
                            self.ports["%s[%d]" % (name, bit)] = direction
                continue
            match = STATEMENT.match(statement)
            if not match or match.group(1) in ("wire", "assign", "module"):
                if statement.strip().startswith("assign"):
                    raise SystemExit("%s: assign statements are not handled" % path)
                continue
            master, name, connections = match.groups()
            name = clean(name)
            if master not in lef_pins:
                raise SystemExit("%s: no LEF for %s" % (path, master))
            pins = {}
            for pin, text in CONNECTION.findall(connections):
                if text.strip():
                    pins.update(expand(pin, text))
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = lef_pins[master].get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif direction in ("INPUT", "INOUT"):
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

def function_of(master):
    """The cell's function without its drive strength and threshold flavor."""
    base = master.split("_ASAP7")[0]
    match = re.match(r"^(.*?)(x[p\d]+f?)$", base)
    return match.group(1) if match else base


def is_sequential(master):
    return function_of(master).startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


def is_macro(master):
    return master.startswith(("fakeregfile", "fakeram"))


def is_buffer(master):
    return function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


def is_leaf_cell(master):
    return is_sequential(master) or is_macro(master)


def register_name(name):
    """A register's RTL name: synthesis appends the kind of flop it inferred
    ($_SDFF_PP0_, $_SDFFE_PP0P_), which a change of enable alters."""
    return name.split("$")[0]


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

def read_functions(paths):
    """Output functions of every cell in the Liberty files, as Python code."""
    import gzip
    functions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            for line in lib:
                words = line.strip()
                if words.startswith("cell ("):
                    cell = words[6:words.index(")")].strip().strip('"')
                    functions.setdefault(cell, {})
                elif words.startswith("pin (") or words.startswith("pin("):
                    pin = words[words.index("(") + 1:words.index(")")].strip().strip('"')
                elif words.startswith("function") and cell and pin:
                    text = words.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
                    code = re.sub(r"!\s*(\w+)", r"(~\1)", text)
                    code = code.replace("*", "&").replace("+", "|")
                    code = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", code)
                    functions[cell][pin] = compile(code, cell + "/" + pin, "eval")
    return functions


# ----------------------------------------------------------------------------
# Functional signatures
# ----------------------------------------------------------------------------

def leaf_group(name):
    """Bus that a register, macro pin or port bit belongs to."""
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


class Stimulus:
    """Values of every register output, macro output and input over a set of
    random patterns, the same in every netlist for the same name.

    A quarter of the patterns are uniform. In the rest each bus is, pattern
    by pattern, uniform, nearly all zeros or nearly all ones, so that a
    compare of a whole bus with a constant (a packet number of 0, say) comes
    true often enough to be seen."""

    def __init__(self, width, seed):
        import random
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.groups = {}
        self.random = random

    def generator(self, key):
        import zlib
        return self.random.Random(zlib.crc32(repr((self.seed, key)).encode()))

    def modes(self, group):
        if group not in self.groups:
            source = self.generator(("group", group))
            quarter = self.width // 4
            zeros = 0
            ones = 0
            for bit in range(quarter, self.width):
                mode = source.randrange(3)
                if mode == 1:
                    zeros |= 1 << bit
                elif mode == 2:
                    ones |= 1 << bit
            self.groups[group] = (zeros, ones)
        return self.groups[group]

    def value(self, key, name):
        zeros, ones = self.modes(leaf_group(name))
        source = self.generator(key)
        uniform = source.getrandbits(self.width)
        rare = self.mask
        for _ in range(5):
            rare &= source.getrandbits(self.width)
        value = uniform & ~(zeros | ones)
        value |= zeros & rare
        value |= ones & ~rare & self.mask
        return value


class Signatures:
    """Value of each net over the stimulus patterns, computed gate by gate."""

    def __init__(self, netlist, lef_pins, functions, stimulus):
        self.netlist = netlist
        self.lef_pins = lef_pins
        self.functions = functions
        self.stimulus = stimulus
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            pending = self.try_net(current)
            if pending:
                stack.extend(pending)
            else:
                stack.pop()
        return self.memo[net]

    def try_net(self, net):
        mask = self.stimulus.mask
        if net in ("1'b0", "1'h0"):
            self.memo[net] = 0
            return []
        if net in ("1'b1", "1'h1"):
            self.memo[net] = mask
            return []
        if net not in self.netlist.driver:
            raise SystemExit("net %s is undriven" % net)
        name, pin = self.netlist.driver[net]
        if name == "":
            self.memo[net] = self.stimulus.value(("port", pin), pin)
            return []
        master, pins = self.netlist.cells[name]
        if is_leaf_cell(master):
            self.memo[net] = self.stimulus.value(("leaf", register_name(name), pin), name + "." + pin)
            return []
        inputs = {p: n for p, n in pins.items() if self.lef_pins[master].get(p) == "INPUT"}
        pending = [n for n in inputs.values() if n not in self.memo]
        if pending:
            return pending
        if master not in self.functions or pin not in self.functions[master]:
            raise SystemExit("no function for %s/%s" % (master, pin))
        values = {p: self.memo[n] for p, n in inputs.items()}
        self.memo[net] = eval(self.functions[master][pin], {}, {"v": values}) & mask
        return []


class Prover:
    """Proofs of equality between nets of two netlists over shared registers,
    macro outputs and inputs, by SAT on their fan-in cones."""

    def __init__(self, netlists, lef_pins, functions):
        from pysat.solvers import Minisat22
        self.netlists = netlists
        self.lef_pins = lef_pins
        self.functions = functions
        self.solver = Minisat22()
        self.count = 0
        self.variables = {}
        self.tables = {}
        self.true = self.new_variable()
        self.solver.add_clause([self.true])

    def new_variable(self):
        self.count += 1
        return self.count

    def table(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.tables:
            rows = []
            for row in range(1 << len(inputs)):
                values = {p: (row >> index) & 1 for index, p in enumerate(inputs)}
                rows.append(eval(self.functions[master][pin], {}, {"v": values}) & 1)
            self.tables[key] = rows
        return self.tables[key]

    def variable(self, tag, net):
        netlist = self.netlists[tag]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.variables:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.variables[(tag, current)] = -self.true
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.variables[(tag, current)] = self.true
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            if name == "":
                key = ("port", pin)
            elif is_leaf_cell(netlist.cells[name][0]):
                key = ("leaf", register_name(name), pin)
            else:
                key = None
            if key is not None:
                if key not in self.variables:
                    self.variables[key] = self.new_variable()
                self.variables[(tag, current)] = self.variables[key]
                stack.pop()
                continue
            master, pins = netlist.cells[name]
            inputs = sorted(p for p in pins if self.lef_pins[master].get(p) == "INPUT")
            pending = [pins[p] for p in inputs if (tag, pins[p]) not in self.variables]
            if pending:
                stack.extend(pending)
                continue
            literals = [self.variables[(tag, pins[p])] for p in inputs]
            if is_buffer(master):
                self.variables[(tag, current)] = literals[0]
                stack.pop()
                continue
            out = self.new_variable()
            for row, value in enumerate(self.table(master, pin, inputs)):
                clause = [-literal if (row >> index) & 1 else literal for index, literal in enumerate(literals)]
                clause.append(out if value else -out)
                self.solver.add_clause(clause)
            self.variables[(tag, current)] = out
            stack.pop()
        return self.variables[(tag, net)]

    def equal(self, tag_a, net_a, tag_b, net_b):
        a = self.variable(tag_a, net_a)
        b = self.variable(tag_b, net_b)
        if a == b:
            return True
        differ = self.new_variable()
        self.solver.add_clause([-differ, a, b])
        self.solver.add_clause([-differ, -a, -b])
        return not self.solver.solve(assumptions=[differ])


def endpoints(netlist, lef_pins):
    """Register and macro inputs and output ports, with the net each reads."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if not is_leaf_cell(master):
            continue
        for pin, net in pins.items():
            if lef_pins[master].get(pin) != "INPUT":
                continue
            if is_sequential(master) and pin not in ("D", "ENA"):
                continue
            key = (register_name(name), pin)
            if key in found:
                raise SystemExit("two registers named %s" % key[0])
            found[key] = (name, net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("", port)] = ("", port)
    return found


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def build_patch(new, start, lef_pins, functions, stimulus, prefix, ignored_ports):
    new_signatures = Signatures(new, lef_pins, functions, stimulus)
    start_signatures = Signatures(start, lef_pins, functions, stimulus)
    new_ends = endpoints(new, lef_pins)
    start_ends = endpoints(start, lef_pins)

    missing = sorted(set(new_ends) - set(start_ends))
    if missing:
        raise SystemExit("endpoints missing from the start database: %s"
                         % ", ".join("%s/%s" % end for end in missing[:20]))
    for end in list(new_ends):
        if end[0] == "" and any(fnmatch.fnmatchcase(end[1], pattern) for pattern in ignored_ports):
            del new_ends[end]
    # Endpoints whose values differ have changed. The others are proved
    # equal, since a rare difference (a whole bus at 0 ahead of a constant
    # compare) can escape the patterns.
    prover = Prover({"new": new, "start": start}, lef_pins, functions)
    changed = []
    proved = 0
    for end in sorted(new_ends):
        new_net = new_ends[end][1]
        start_net = start_ends[end][1]
        if new_signatures.of(new_net) != start_signatures.of(start_net):
            changed.append(end)
        elif not prover.equal("new", new_net, "start", start_net):
            changed.append(end)
            proved += 1
    print("endpoints: %d, changed: %d, of them %d seen only by proof" % (len(new_ends), len(changed), proved))

    # Every net of the start database by its value. A gate's or register's
    # own net is preferred to a buffered copy, and an input's buffered net
    # to the port itself, which must keep its single load.
    # Each candidate is proved equal before it is used.
    reusable = defaultdict(list)
    for net, (name, pin) in sorted(start.driver.items()):
        signature = start_signatures.of(net)
        if name == "":
            rank = 2
        elif is_buffer(start.cells[name][0]):
            rank = 1
        else:
            rank = 0
        reusable[signature].append((rank, net))
    for candidates in reusable.values():
        candidates.sort()

    def reuse(net):
        for _, candidate in reusable.get(new_signatures.of(net), [])[:8]:
            if prover.equal("new", net, "start", candidate):
                return candidate
        return None

    cells = []
    nets = []
    mapped = {}

    def map_net(net):
        order = [net]
        while order:
            current = order[-1]
            if current in mapped:
                order.pop()
                continue
            if current in ("1'b0", "1'b1", "1'h0", "1'h1"):
                mapped[current] = current
                order.pop()
                continue
            existing = reuse(current)
            if existing is not None:
                mapped[current] = existing
                order.pop()
                continue
            name, pin = new.driver[current]
            master, pins = new.cells[name]
            inputs = [n for p, n in pins.items() if lef_pins[master].get(p) == "INPUT"]
            pending = [n for n in inputs if n not in mapped]
            if pending:
                order.extend(pending)
                continue
            if is_buffer(master):
                mapped[current] = mapped[inputs[0]]
                order.pop()
                continue
            cell_name = "%s_%s" % (prefix, clean_name(name))
            connections = {}
            for p, n in sorted(pins.items()):
                direction = lef_pins[master].get(p)
                if direction == "INPUT":
                    connections[p] = mapped[n]
                elif direction == "OUTPUT":
                    out_net = "%s_%s" % (prefix, clean_name(n))
                    connections[p] = out_net
                    nets.append(out_net)
                    mapped[n] = out_net
            cells.append({"name": cell_name, "master": master, "pins": connections})
            order.pop()
        return mapped[net]

    reconnections = []
    for end in changed:
        name, pin = start_ends[end][0], end[1]
        target = map_net(new_ends[end][1])
        if name == "":
            raise SystemExit("output port %s changed: not handled by this patch" % pin)
        reconnections.append({"inst": name, "pin": pin, "net": target,
                              "old_net": start.cells[name][1][pin]})

    removed = sweep(start, cells, reconnections, lef_pins)
    return {"changed": ["%s/%s" % end for end in changed], "cells": cells, "nets": nets,
            "reconnections": reconnections, "removed": removed}


def clean_name(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def sweep(start, cells, reconnections, lef_pins):
    """Cells of the start database left with no load once the patch is in."""
    loads = {net: set(pins) for net, pins in start.loads.items()}
    for change in reconnections:
        loads[change["old_net"]].discard((change["inst"], change["pin"]))
    for cell in cells:
        for pin, net in cell["pins"].items():
            if lef_pins[cell["master"]].get(pin) == "INPUT":
                loads.setdefault(net, set()).add((cell["name"], pin))
    removed = []
    candidates = [change["old_net"] for change in reconnections]
    while candidates:
        net = candidates.pop()
        if loads.get(net) or net not in start.driver:
            continue
        name, pin = start.driver[net]
        if name == "" or name in removed:
            continue
        master, pins = start.cells[name]
        if is_leaf_cell(master):
            continue
        outputs = [n for p, n in pins.items() if lef_pins[master].get(p) == "OUTPUT"]
        if any(loads.get(n) for n in outputs):
            continue
        removed.append(name)
        for p, n in pins.items():
            if lef_pins[master].get(p) == "INPUT":
                loads[n].discard((name, p))
                candidates.append(n)
    return sorted(removed)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def tcl_word(text):
    return "{%s}" % text


def write_tcl(patch, path):
    with open(path, "w") as out:
        out.write("# Generated by flow/common/eco_patch.py; do not edit\n\n")
        out.write("set eco_nets {\n")
        for net in patch["nets"]:
            out.write("    %s\n" % tcl_word(net))
        out.write("}\n\nset eco_cells {\n")
        for cell in patch["cells"]:
            pins = " ".join("%s %s" % (pin, tcl_word(net)) for pin, net in sorted(cell["pins"].items()))
            out.write("    {%s %s {%s}}\n" % (tcl_word(cell["name"]), cell["master"], pins))
        out.write("}\n\nset eco_reconnections {\n")
        for change in patch["reconnections"]:
            out.write("    {%s %s %s}\n" % (tcl_word(change["inst"]), change["pin"], tcl_word(change["net"])))
        out.write("}\n\nset eco_removed {\n")
        for name in patch["removed"]:
            out.write("    %s\n" % tcl_word(name))
        out.write("}\n")


def write_frozen(patch, start, path):
    """The sign-off configuration's frozen table for this patch."""
    with open(path, "w") as out:
        out.write("# Generated by flow/common/eco_patch.py from the released layout and the\n")
        out.write("# changed RTL; the ECO stage stops if this copy differs from its own.\n\n")
        out.write("[frozen]\n")
        out.write("start  = \"%s\"\n" % start)
        out.write("keep   = [\"ports\", \"pins\", \"pin_order\", \"outline\", \"placement\", \"clock_tree\"]\n")
        out.write("except = [\n")
        for name in patch["removed"]:
            out.write("    \"%s\",\n" % name)
        out.write("]\n")
        out.write("reason = \"released gates that the changed function no longer reads, removed by the ECO\"\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--ignore-port", nargs="*", default=[], help="outputs that the layout adds, such as scan outputs")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--frozen", help="frozen table of the sign-off configuration, written")
    parser.add_argument("--frozen-start", help="released DEF that the frozen table names")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    functions = read_functions(args.lib)
    stimulus = Stimulus(args.patterns, args.seed)
    new = Netlist(args.new, lef_pins)
    start = Netlist(args.start, lef_pins)
    patch = build_patch(new, start, lef_pins, functions, stimulus, args.prefix, args.ignore_port)
    write_tcl(patch, args.tcl)
    with open(args.json, "w") as out:
        json.dump(patch, out, indent=1)
    if args.frozen:
        write_frozen(patch, args.frozen_start, args.frozen)
    print("changed endpoints: %d" % len(patch["changed"]))
    for end in patch["changed"]:
        print("    %s" % end)
    print("cells added: %d, nets added: %d, cells removed: %d"
          % (len(patch["cells"]), len(patch["nets"]), len(patch["removed"])))


if __name__ == "__main__":
    sys.exit(main())
