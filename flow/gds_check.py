import sys

import klayout.db as db

# The KLayout steps can end without an error code when they fail, so the result is read back: one top cell of
# the design's name, holding the seal ring and metal fill.
gds_file, top_name = sys.argv[1:3]
layout = db.Layout()
layout.read(gds_file)
top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top_name]:
    sys.exit(f"gds_check: top cells {top_cells}, expected only {top_name}")
top = layout.top_cell()
children = {layout.cell(index).name for index in top.each_child_cell()}
if not any(name.startswith("sealring") for name in children):
    sys.exit("gds_check: no seal ring in the top cell")
fill_layer = layout.find_layer(8, 22)
fill_shapes = 0
if fill_layer is not None:
    shapes = top.begin_shapes_rec(fill_layer)
    while not shapes.at_end():
        fill_shapes += 1
        shapes.next()
if fill_shapes == 0:
    sys.exit("gds_check: no Metal1 fill below the top cell")
print(f"gds_check: {top_name}, seal ring and {fill_shapes} Metal1 fill shapes")
