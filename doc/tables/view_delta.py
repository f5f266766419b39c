# ----------------------------------------------------------------------------
# view_delta.py
# LEF and Liberty changes between two hand-off folders
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import textwrap
from bisect import bisect_right
from pathlib import Path

from pin_table import table

DELAY_TABLES      = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Fault(Exception):
    pass


def bus_base(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def names_text(names, most=6):
    bases = sorted(names) if len(names) <= most else sorted({bus_base(name) for name in names})
    shown = ", ".join(f"``{name}``" for name in bases[:most])
    return shown + (f" and {len(bases) - most} more" if len(bases) > most else "")


def wrap(text):
    return textwrap.fill(text, 76) + "\n\n"


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

# A macro is read as its SIZE, CLASS, ORIGIN and FOREIGN, its pins with
# direction, use and shapes, and its obstructions, all in microns rounded to
# 0.1 nm, so that comments, order and number format do not count.
def read_macro(path, design):
    text = re.sub(r"#[^\n]*", "", Path(path).read_bytes().decode())
    block = re.search(rf"^\s*MACRO\s+{re.escape(design)}\s*$(.*?)^\s*END\s+{re.escape(design)}\s*$", text, re.M | re.S)
    if not block:
        raise Fault(f"{path}: no MACRO {design}")
    body = block[1]
    macro = {"pins": {}, "obstructions": ()}
    for key in ("SIZE", "CLASS", "ORIGIN", "FOREIGN", "SYMMETRY"):
        found = re.search(rf"^\s*{key}\s+([^;]*);", body, re.M)
        macro[key] = " ".join(found[1].split()) if found else ""
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin[2])
        use = re.search(r"USE\s+(\S+)\s*;", pin[2])
        macro["pins"][pin[1]] = {"direction": direction[1] if direction else "",
                                 "use": use[1] if use else "",
                                 "shapes": shapes(pin[2])}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstruction:
        macro["obstructions"] = shapes(obstruction[1])
    return macro


def shapes(text):
    found = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            numbers = tuple(round(float(word), 4) for word in words[1:] if re.match(r"^-?[\d.]+$", word))
            found.append((layer, words[0], numbers))
    return tuple(sorted(found))


def lef_rows(old_path, new_path, design, labels):
    old, new = read_macro(old_path, design), read_macro(new_path, design)
    equal_bytes = Path(old_path).read_bytes() == Path(new_path).read_bytes()
    rows = [("File", "", "", "equal byte for byte" if equal_bytes else "differs")]
    for key in ("SIZE", "CLASS", "ORIGIN", "FOREIGN", "SYMMETRY"):
        if old[key] or new[key]:
            rows.append((key, old[key], new[key], "equal" if old[key] == new[key] else "differs"))

    old_pins, new_pins = old["pins"], new["pins"]
    rows.append(("Pins", len(old_pins), len(new_pins), "equal names" if old_pins.keys() == new_pins.keys()
                 else "differ"))
    only_old = sorted(old_pins.keys() - new_pins.keys())
    only_new = sorted(new_pins.keys() - old_pins.keys())
    if only_old:
        rows.append((f"Pins only in {labels[0]}", len(only_old), "", names_text(only_old)))
    if only_new:
        rows.append((f"Pins only in {labels[1]}", "", len(only_new), names_text(only_new)))
    common = sorted(old_pins.keys() & new_pins.keys())
    moved = [name for name in common if old_pins[name]["shapes"] != new_pins[name]["shapes"]]
    kind = [name for name in common if (old_pins[name]["direction"], old_pins[name]["use"])
            != (new_pins[name]["direction"], new_pins[name]["use"])]
    rows.append(("Pins with other shapes", "", len(moved), names_text(moved) if moved else "none"))
    rows.append(("Pins with other direction or use", "", len(kind), names_text(kind) if kind else "none"))
    rows.append(("Obstruction shapes", len(old["obstructions"]), len(new["obstructions"]),
                 "equal" if old["obstructions"] == new["obstructions"] else "differ"))
    same = all(row[3].startswith("equal") or row[3] == "none" for row in rows[1:])
    return rows, equal_bytes, same


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []


def parse_liberty(path):
    tokens = [token for token in TOKEN.findall(Path(path).read_bytes().decode())
              if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", index)
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            end = tokens.index(")", index)
            arguments = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex[token] = arguments
        else:
            raise Fault(f"{path}: unexpected '{token}' near token {index}")
    return root


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


def templates(library):
    found = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            found[group.arguments[0]] = [numbers(group.complex[key]) for key in ("index_1", "index_2")
                                         if key in group.complex]
    return found


def lookup_table(group, template_indices):
    indices = [numbers(group.complex[key]) for key in ("index_1", "index_2") if key in group.complex]
    if not indices:
        indices = template_indices.get(group.arguments[0] if group.arguments else "", [])
    values = numbers(group.complex.get("values", []))
    size = 1
    for axis in indices:
        size *= len(axis)
    if len(values) != size:
        raise Fault(f"a {group.kind} table holds {len(values)} values for {size} index points")
    if len(indices) == 2:
        width = len(indices[1])
        rows = [values[row * width:(row + 1) * width] for row in range(len(indices[0]))]
    elif len(indices) == 1:
        rows = [values]
        indices = [[0.0], indices[0]]
    else:
        rows = [values[:1]]
        indices = [[0.0], [0.0]]
    return indices, rows


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    position = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
    low, high = axis[position], axis[position + 1]
    return position, position + 1, (value - low) / (high - low) if high != low else 0.0


def value_at(index, rows, first, second):
    low_row, high_row, row_weight = interpolate(index[0], first)
    low_column, high_column, column_weight = interpolate(index[1], second)
    lower = rows[low_row][low_column] + (rows[low_row][high_column] - rows[low_row][low_column]) * column_weight
    upper = rows[high_row][low_column] + (rows[high_row][high_column] - rows[high_row][low_column]) * column_weight
    return lower + (upper - lower) * row_weight


# Tables on other indices are compared at the old table's points, with the
# new one interpolated (and extrapolated at its ends) as a timer would.
def table_change(old, new):
    (old_index, old_rows), (new_index, new_rows) = old, new
    same_index = all(len(a) == len(b) and all(abs(x - y) < 1e-6 for x, y in zip(a, b))
                     for a, b in zip(old_index, new_index))
    largest = (0.0, 0.0, 0.0)
    for row, first in enumerate(old_index[0]):
        for column, second in enumerate(old_index[1]):
            before = old_rows[row][column]
            after = new_rows[row][column] if same_index else value_at(new_index, new_rows, first, second)
            if abs(after - before) > abs(largest[0]):
                largest = (after - before, before, after)
    return largest, same_index


def arcs(path, design):
    root = parse_liberty(path)
    library = next((group for group in root.groups if group.kind == "library"), None)
    if library is None:
        raise Fault(f"{path}: no library group")
    cell = next((group for group in library.groups if group.kind == "cell" and group.arguments[:1] == [design]), None)
    if cell is None:
        raise Fault(f"{path}: no cell {design}")
    template_indices = templates(library)

    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(child for child in group.groups if child.kind == "pin")

    found = {}
    capacitance = {}
    for pin in pins:
        name = pin.arguments[0]
        if "capacitance" in pin.attributes:
            capacitance[name] = float(pin.attributes["capacitance"])
        for timing in (group for group in pin.groups if group.kind == "timing"):
            attributes = timing.attributes
            key = (name, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                   attributes.get("timing_sense", ""), attributes.get("when", ""), attributes.get("sdf_cond", ""))
            while key in found:
                key = key + ("again",)
            found[key] = {child.kind: lookup_table(child, template_indices) for child in timing.groups
                          if child.kind in DELAY_TABLES + TRANSITION_TABLES}
    return found, capacitance


def arc_changes(old_arcs, new_arcs):
    changes = {}
    for key in old_arcs.keys() & new_arcs.keys():
        delay = (0.0, 0.0, 0.0)
        transition = (0.0, 0.0, 0.0)
        indices_differ = False
        for kind in old_arcs[key].keys() | new_arcs[key].keys():
            if kind not in old_arcs[key] or kind not in new_arcs[key]:
                change, same_index = (float("inf"), 0.0, 0.0), True
            else:
                change, same_index = table_change(old_arcs[key][kind], new_arcs[key][kind])
            indices_differ |= not same_index
            if kind in DELAY_TABLES and abs(change[0]) > abs(delay[0]):
                delay = change
            elif kind in TRANSITION_TABLES and abs(change[0]) > abs(transition[0]):
                transition = change
        changes[key] = {"delay": delay, "transition": transition, "indices_differ": indices_differ}
    return changes


def signed(value):
    return "table added or removed" if value == float("inf") else f"{value:+.2f}"


# The views carry their early arcs in groups with an sdf_cond
def arc_label(key):
    related = f" from ``{key[1]}``" if key[1] else ""
    when = f" when {key[4]}" if key[4] else ""
    early = " (sdf_cond, early)" if key[5] else ""
    return f"{key[2]}{related}{when}{early}"


# Bits of a bus with the same related pin, type and condition form one row
def moved_rows(corner_changes, threshold):
    groups = {}
    for corner, changes in corner_changes:
        for key, change in changes.items():
            size = max(abs(change["delay"][0]), abs(change["transition"][0]))
            group = groups.setdefault((corner, bus_base(key[0]), key[1:]),
                                      {"bits": 0, "moved": 0, "worst": None, "size": 0.0})
            group["bits"] += 1
            if size > threshold:
                group["moved"] += 1
                if group["worst"] is None or abs(change["delay"][0]) > abs(group["worst"][1]["delay"][0]):
                    group["worst"] = (key, change)
                group["size"] = max(group["size"], abs(change["delay"][0]))
    rows = []
    for (corner, base, rest), group in groups.items():
        if not group["moved"]:
            continue
        key, change = group["worst"]
        delay, transition = change["delay"], change["transition"]
        rows.append((group["size"], (corner, f"``{base}``", arc_label((base,) + rest),
                                     f"{group['moved']} of {group['bits']}", signed(delay[0]),
                                     f"{delay[1]:.2f} to {delay[2]:.2f}" if delay[0] != float("inf") else "",
                                     signed(transition[0]),
                                     "yes" if change["indices_differ"] else "")))
    return [row for _, row in sorted(rows, key=lambda item: (-item[0], item[1]))]


def corners(folder, design):
    return {re.match(rf"{re.escape(design)}_(\w+)\.lib$", path.name)[1]: path
            for path in sorted(Path(folder, design).glob(f"{design}_*.lib"))}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def design_section(old_dir, new_dir, design, labels, threshold):
    text = ""
    rows, equal_bytes, same = lef_rows(Path(old_dir, design, f"{design}.lef"),
                                       Path(new_dir, design, f"{design}.lef"), design, labels)
    if equal_bytes:
        text += wrap(f"The LEF of ``{design}`` in {labels[1]} equals that of {labels[0]} byte for byte.")
    elif same:
        text += wrap(f"The LEF of ``{design}`` in {labels[1]} differs from that of {labels[0]} in its text alone. "
                     "Its size, pins, pin shapes and obstructions are equal, as the table below shows.")
    else:
        text += wrap(f"The LEF of ``{design}`` in {labels[1]} differs from that of {labels[0]} as the table "
                     "below shows.")
    text += table(f"LEF of ``{design}``, {labels[0]} against {labels[1]}",
                  ("Item", labels[0], labels[1], "Result"), rows) + "\n"

    old_corners, new_corners = corners(old_dir, design), corners(new_dir, design)
    if not old_corners or not new_corners:
        raise Fault(f"no Liberty views of {design} in {old_dir} or {new_dir}")
    summary = []
    corner_changes = []
    for corner in sorted(old_corners.keys() | new_corners.keys()):
        if corner not in old_corners or corner not in new_corners:
            summary.append((corner, "", "", "", "", f"only in {labels[corner in new_corners]}", ""))
            continue
        old_arcs, old_capacitance = arcs(old_corners[corner], design)
        new_arcs, new_capacitance = arcs(new_corners[corner], design)
        changes = arc_changes(old_arcs, new_arcs)
        corner_changes.append((corner, changes))
        moved = [key for key, change in changes.items()
                 if max(abs(change["delay"][0]), abs(change["transition"][0])) > threshold]
        worst = max(changes.items(), key=lambda item: abs(item[1]["delay"][0]), default=None)
        capacitance = max((abs(new_capacitance[pin] - old_capacitance[pin])
                           for pin in old_capacitance.keys() & new_capacitance.keys()), default=0.0)
        summary.append((corner, len(changes), len(old_arcs.keys() - new_arcs.keys()),
                        len(new_arcs.keys() - old_arcs.keys()), len(moved),
                        signed(worst[1]["delay"][0]) if worst else "",
                        f"{capacitance:.4f}"))

    text += wrap(f"The timing arcs of each corner's Liberty view are compared below. An arc is its pin, related "
                 f"pin, type and condition. Its change is the largest difference, in ps, between the two "
                 f"releases' values of its delay or constraint tables at the same index point. An arc moved "
                 f"if that change, or that of its transition tables, exceeds {threshold:g} ps.")
    text += table(f"Liberty views of ``{design}``, {labels[0]} against {labels[1]}",
                  ("Corner", "Arcs in both", f"Only in {labels[0]}", f"Only in {labels[1]}", "Moved",
                   "Largest change (ps)", "Pin capacitance, largest change (fF)"), summary) + "\n"

    rows = moved_rows(corner_changes, threshold)
    if rows:
        text += wrap("The arcs that moved are listed below, largest change first. The bits of a bus that share "
                     "a related pin, type and condition form one row, which gives the bit that moved most. The "
                     "last column marks tables whose indices changed, which were compared at the old points.")
        text += table(f"Arcs of ``{design}`` that moved, {labels[0]} to {labels[1]}",
                      ("Corner", "Pin", "Arc", "Bits moved", "Change (ps)", f"{labels[0]} to {labels[1]}",
                       "Transition change (ps)", "New indices"), rows) + "\n"
    else:
        text += wrap("No arc moved.")
    return text


def main():
    parser = argparse.ArgumentParser(description="LEF and Liberty changes between two hand-off folders")
    parser.add_argument("old", metavar="OLD", help="hand-off folder of the earlier release")
    parser.add_argument("new", metavar="NEW", help="hand-off folder of the later release")
    parser.add_argument("out", metavar="OUT", help="reStructuredText file to write")
    parser.add_argument("--design", action="append", help="design whose views to compare (default msrx_port)")
    parser.add_argument("--labels", nargs=2, default=("1.0", "1.1"), metavar=("OLD", "NEW"),
                        help="names of the two releases in the tables")
    parser.add_argument("--threshold", type=float, default=0.0, help="change in ps above which an arc moved")
    arguments = parser.parse_args()

    labels = tuple(arguments.labels)
    out = Path(arguments.out)
    rule = "   " + "-" * 76
    command = " ".join(["python3", *sys.argv])
    text = (f"..\n{rule}\n   {out.name}\n   Generated by doc/tables/view_delta.py from {arguments.old} ({labels[0]}) "
            f"against {arguments.new} ({labels[1]})\n{rule}\n\n   Do not edit: run '{command}'.\n\n")
    for design in arguments.design or ["msrx_port"]:
        text += design_section(arguments.old, arguments.new, design, labels, arguments.threshold)
    out.write_text(text.rstrip() + "\n")
    print(f"view_delta: wrote {out}")


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError) as fault:
        sys.exit(f"view_delta: {fault}")
