# DEF to GDS with the kit's cell layouts: klayout -zz -r flow/merge_gds.py -rd platform=DIR
#   -rd def_file=IN.def -rd gds_file=OUT.gds -rd lef_files="..." -rd cell_gds="..." -rd black_boxes=REGEX

import re
import sys

import pya

tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False

# Macro cells are taken from the kit's GDS. A macro that has none is written as an empty cell
# of its own name, a black box that the decks check only at its pins.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = cell_gds.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
unexpected = [name for name in empty if not re.fullmatch(black_boxes, name)]
if unexpected:
    print(f"merge_gds: no layout for {len(unexpected)} cells: {' '.join(sorted(unexpected)[:20])}")
    sys.exit(1)
if black_boxes and not any(re.fullmatch(black_boxes, name) for name in empty):
    print(f"merge_gds: no empty cell matches {black_boxes}, so the black boxes are missing")
    sys.exit(1)

layout.write(gds_file)
print(f"merge_gds: {gds_file}, top cell {top.name}, {len(list(top.each_child_cell()))} cells, "
      f"black boxes {' '.join(sorted(set(empty)))}")
