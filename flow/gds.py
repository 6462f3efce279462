# ------------------------------------------------------------------------------
# gds.py: DEF to GDS with the kit's cell layouts
# ------------------------------------------------------------------------------
#
# klayout -zz -r flow/gds.py -rd lyt=TECH.lyt -rd lefs="..." \
#     -rd in_def=IN.def -rd gds_files="..." -rd top=NAME -rd black_boxes=REGEX -rd out=OUT.gds

import re
import sys

import pya

# The .lyt names its LEF files relative to the DEF's folder, and a DEF read from
# elsewhere loses its vias with only a warning. The LEFs are given here by
# absolute path instead.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in the DEF")

# Cell views from the LEF are cleared and replaced by the kit's layouts; the
# vias that the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(black_boxes) if black_boxes else None
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds: error: orphan cell {cell.name}")
        errors += 1

vias = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA"))
print(f"gds: {stream.cells()} cells, {vias} via cells")
if vias == 0:
    print("gds: error: no via cells, the DEF's vias were lost")
    errors += 1
if errors:
    sys.exit(f"gds: {errors} errors")

stream.write(out)
print(f"gds: wrote {out}")
