import sys

import klayout.db as db

# Activ and GatPoly fill in the top cell. The kit's own script for these layers
# takes far too long on a die of this size, so the free area outside every cell
# is tiled here instead: in stripes across the die that alternate between Activ
# and GatPoly fill, so that the two never come near each other.
gds_in, gds_out = sys.argv[1:3]

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
CELL_MARGIN = 1.5           # beyond each cell, over the 1.1 um the kit's fill rules ask of NWell, Activ and GatPoly
SEAL_MARGIN = 5.0
ZONE_GAP = 1.2              # between an Activ and a GatPoly stripe, over GFil.d
ACTIV_STRIPE = 56.0
GATPOLY_STRIPE = 44.0
SQUARE = 4.0
PITCH = 5.0                 # 1 um between squares of one fill

layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()


def um(value):
    return int(round(value / layout.dbu))


# FREE AREA
# Inside the seal ring, away from every cell, pad and bond pad.
seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
seal.merge()
holes = sorted(seal.holes().each(), key=lambda polygon: polygon.area())
if not holes:
    sys.exit("gds_fill: no seal ring found")
inside = db.Region(holes[0]).sized(-um(SEAL_MARGIN))

cells = db.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(("sg13g2_", "RM_IHPSG13", "bondpad")):
        cells.insert(inst.bbox())
cells.merge()
free = inside - cells.sized(um(CELL_MARGIN))

# STRIPES
die = top.bbox()
period = ACTIV_STRIPE + GATPOLY_STRIPE
activ_zones = db.Region()
gatpoly_zones = db.Region()
x = die.left
while x < die.right:
    activ_zones.insert(db.Box(x, die.bottom, x + um(ACTIV_STRIPE - ZONE_GAP / 2), die.top))
    gatpoly_zones.insert(db.Box(x + um(ACTIV_STRIPE + ZONE_GAP / 2), die.bottom,
                                x + um(period - ZONE_GAP / 2), die.top))
    x += um(period)

# FILL
offset = um((PITCH - SQUARE) / 2)
footprint = db.Box(0, 0, um(PITCH), um(PITCH))
report = []
for name, layer, zones in (("activ", ACTIV_FILL, activ_zones), ("gatpoly", GATPOLY_FILL, gatpoly_zones)):
    fill_cell = layout.create_cell(f"xlt_{name}_fill")
    fill_cell.shapes(layout.layer(*layer)).insert(db.Box(offset, offset, offset + um(SQUARE), offset + um(SQUARE)))
    region = free & zones
    top.fill_region(region, fill_cell.cell_index(), footprint, None)
    count = sum(inst.size() for inst in top.each_inst() if inst.cell_index == fill_cell.cell_index())
    report.append(f"{name} {count} squares, {count * SQUARE * SQUARE / 1e6:.3f} mm2")

layout.write(gds_out)
print("gds_fill: " + ", ".join(report))
