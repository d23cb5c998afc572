import re

import pya

# Variables come from klayout -rd: tech, lefs, def_file, gds_files, top, allow_empty, out
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

# DEF WITH CELL OUTLINES
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"gds merge: no cell {top} in {def_file}")
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for gds in gds_files.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

# EMPTY AND ORPHAN CELLS
# A macro without a layout (the register file) is allowed by name. Any other empty cell stops the merge.
errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"gds merge: {cell.name} has no layout, as allowed")
        else:
            print(f"gds merge: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds merge: ERROR orphan cell {cell.name}")
        errors += 1

# PIN SHAPES AS METAL
# The DEF's pins land on the pin datatype only. A copy on the drawing datatype keeps the pin's metal in the DRC
# and in the trace of the wires.
merged_top = merged.cell(top)
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != 251:
        continue
    drawing = merged.layer(info.layer, 0)
    shapes = merged_top.shapes(index)
    copied += shapes.size()
    merged_top.shapes(drawing).insert(shapes)
print(f"gds merge: {copied} pin shapes copied to the drawing layers")

if errors:
    raise RuntimeError(f"gds merge: {errors} errors")
merged.write(out)
print(f"gds merge: wrote {out}")
