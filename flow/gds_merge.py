import sys

import klayout.db as db

# Arguments: the DEF, the output GDS, the layer map, then LEF and GDS files in any order.
def_file, gds_out, map_file = sys.argv[1:4]
lef_files = [name for name in sys.argv[4:] if name.endswith(".lef")]
gds_files = [name for name in sys.argv[4:] if name.endswith(".gds")]

# DESIGN
# Routing, vias and pins come from the DEF on the kit's layers. Cells stay
# empty here and are filled from the kit's GDS below.
config = db.LEFDEFReaderConfiguration()
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
top_name = top.name

# CELL LAYOUTS
used = set()
for index in top.each_child_cell():
    used.add(layout.cell(index).name)
for gds in gds_files:
    library = db.Layout()
    library.read(gds)
    for name in list(used):
        source = library.cell(name)
        if source is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)

# Cells of the kit with no layout of their own stop the merge.
empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    sys.exit("gds_merge: no layout for " + " ".join(empty))

for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.delete()
layout.write(gds_out)
print(f"gds_merge: {top_name} with {len(used)} cell masters written to {gds_out}")
