# ----------------------------------------------------------------------------
# gds.py
# Streams a routed DEF and merges the cell layouts
# ----------------------------------------------------------------------------

# Runs inside KLayout (klayout -zz -r), with its inputs in the environment.

import os
import re
import sys

import pya


def fail(message):
    print("gds: " + message)
    sys.exit(1)


def words(name):
    return os.environ.get(name, "").split()


def copy_shapes(source_layout, source, target_layout, target):
    for layer in source_layout.layer_indexes():
        info = source_layout.get_info(layer)
        target.shapes(target_layout.layer(info)).insert(source.shapes(layer))


# Routed design

technology = pya.Technology()
technology.load(os.environ["TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
# The reader takes relative LEF paths from the DEF's folder and, on a miss,
# streams the cells as empty dummies with a warning alone.
lef_files = [os.path.abspath(path) for path in words("LEFS")]
missing = [path for path in lef_files if not os.path.isfile(path)]
if missing:
    fail("missing LEF " + " ".join(missing))
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

# Cells read from LEF macros hold only pins and outlines, which the cell
# layouts replace. Via cells stay as the DEF reader made them.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

leaf_names = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in macros:
        leaf_names.add(cell.name)
        cell.clear()

# Hardened blocks

# A block's stream already holds its routing and its cells' names, so its
# top cell is copied shape by shape and its instances are remade on the
# cells of the same name here. Library cells are filled in below; a via
# cell that the design lacks is copied from the block.
for path in words("BLOCK_GDS"):
    block = pya.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-12:
        fail(f"{path} has a database unit of {block.dbu}, not {layout.dbu}")
    block_top = block.top_cell()
    target = layout.cell(block_top.name)
    if target is None:
        fail(f"{path}: no instance of {block_top.name} in the design")
    target.clear()
    copy_shapes(block, block_top, layout, target)
    for instance in block_top.each_inst():
        name = instance.cell.name
        cell = layout.cell(name)
        if cell is None:
            cell = layout.create_cell(name)
            if name in macros:
                leaf_names.add(name)
            else:
                copy_shapes(block, instance.cell, layout, cell)
        array = instance.cell_inst
        target.insert(pya.CellInstArray(cell.cell_index(), array.trans))
    leaf_names.discard(block_top.name)

# Cell libraries

# A cell already in the design takes the library's shapes; the library's
# other cells are read as new top cells and removed afterwards.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in words("CELL_GDS"):
    layout.read(path, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Empty cells

allowed = re.compile(os.environ.get("ALLOW_EMPTY", "^$"))
empty = sorted(name for name in leaf_names
               if layout.cell(name).is_empty() and not allowed.fullmatch(name))
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(empty[:20])}")

# Pins

# The DEF's pins are streamed on the pin datatype (251) alone. They are
# copied to the drawing datatype, so that wires of the level above that
# end on a pin meet metal.
for layer in list(layout.layer_indexes()):
    info = layout.get_info(layer)
    if info.datatype == 251:
        drawing = layout.layer(pya.LayerInfo(info.layer, 0))
        top.shapes(drawing).insert(top.shapes(layer))

layout.write(os.environ["GDS"])
print(f"gds: {top.name}, {len(leaf_names)} cells, written to {os.environ['GDS']}")
