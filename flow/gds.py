import sys

import pya

# METAL LAYERS
# GDS layer numbers of li1 and met1 to met5, each with its pin datatype 16
# and its drawing datatype 20.
metal_layers = [67, 68, 69, 70, 71, 72]
pin_datatype = 16
drawing_datatype = 20

errors = []

# DEF
# The technology gives the layer map. The LEFs are named here in full, since
# the technology's own list is read relative to the DEF's folder.
tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# CELLS
# The cells read from the LEFs are outlines. They are emptied and then take
# their layout from the kit's GDS. Vias made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# Only the tree under the top cell is kept, which drops the library cells
# that the design does not use.
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

via_cells = 0
for cell in final.each_cell():
    if cell.name.startswith("VIA_"):
        via_cells += 1
    elif cell.cell_index() != final_top.cell_index() and cell.is_empty():
        errors.append(f"cell {cell.name} has no layout in the GDS files given")
if via_cells == 0:
    errors.append("no via cells: the technology LEF was not read")

# PINS
# The DEF's pins land on the pin datatype alone. A copy on the drawing
# datatype lets wires of the level above join them.
copied = 0
for number in metal_layers:
    pins = final.find_layer(number, pin_datatype)
    if pins is None:
        continue
    drawing = final.layer(number, drawing_datatype)
    shapes = final_top.shapes(pins)
    copied += shapes.size()
    final_top.shapes(drawing).insert(shapes)
if copied == 0:
    errors.append("no pin shapes found on datatype 16")

for error in errors:
    print(f"gds: {error}")
if errors:
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.format = "GDS2"
final.write(out_file, save)
print(f"gds: {out_file}, {final.cells()} cells, {via_cells} vias, {copied} pin shapes copied to datatype {drawing_datatype}")
