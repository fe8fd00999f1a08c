import multiprocessing
import sys

import klayout.db as db

# Activ and GatPoly fill in the top cell. The kit's own script for these layers
# takes far too long on a die of this size, so the free area outside every cell
# is tiled here instead: in stripes across the die that alternate between Activ
# and GatPoly fill, so that the two never come near each other.
# Metal1 to Metal5 are filled here too. The kit's metal fill keeps 1.5 to 2 um
# between its squares and leaves the routed core under 25% in 800 um windows.
# An optional third argument sets the least fill width: every release passes 1.0 um, the extra rules' MxFil.a1,
# so the 0.6 um Metal2 squares below are drawn in none.
# An optional fourth sets the space between Metal2 squares: releases 1.0 and 1.2 to 2.0 pass 0.44 um, just over
# M2Fil.b, since release 1.2's logic leaves a Metal2 window under 25% with the squares 0.6 um apart and none of
# 0.6 um, and release 1.0's keeps little above it. The squares then keep 0.43 um from the layer's own shapes all
# the same (M2Fil.c).
# An optional fifth gives the Activ and GatPoly stripe widths and square sizes (ACTIV,GATPOLY,ACTIV_SQUARE,
# GATPOLY_SQUARE): release 1.3's denser core leaves less free area, and its GatPoly came out at 13.55% of the die
# against the 15% of GFil.g with release 1.2's stripes, so it takes wider GatPoly stripes and larger Activ squares.
gds_in, gds_out = sys.argv[1:3]
least_fill_width = float(sys.argv[3]) if len(sys.argv) > 3 and sys.argv[3] else 0.0
metal2_fill_space = float(sys.argv[4]) if len(sys.argv) > 4 and sys.argv[4] else None
stripes = [float(value) for value in sys.argv[5].split(",")] if len(sys.argv) > 5 and sys.argv[5] else None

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
SQUARES = {"activ": SQUARE, "gatpoly": SQUARE}
if stripes:
    ACTIV_STRIPE, GATPOLY_STRIPE, SQUARES["activ"], SQUARES["gatpoly"] = stripes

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
footprint = db.Box(0, 0, um(PITCH), um(PITCH))
report = []
for name, layer, zones in (("activ", ACTIV_FILL, activ_zones), ("gatpoly", GATPOLY_FILL, gatpoly_zones)):
    square = SQUARES[name]
    offset = um((PITCH - square) / 2)
    fill_cell = layout.create_cell(f"xlt_{name}_fill")
    fill_cell.shapes(layout.layer(*layer)).insert(db.Box(offset, offset, offset + um(square), offset + um(square)))
    region = free & zones
    top.fill_region(region, fill_cell.cell_index(), footprint, None)
    count = sum(inst.size() for inst in top.each_inst() if inst.cell_index == fill_cell.cell_index())
    report.append(f"{name} {count} squares, {count * square * square / 1e6:.3f} mm2")

# METAL FILL
# Squares of 2 um and then 1 um in what is left, 0.6 um apart and 0.5 um from
# the layer's own shapes, outside the SRAMs and the pad ring. Metal2 and Metal5
# are also filled over the SRAMs and the ring's filler cells, since
# they stay under 25% in the windows over the SRAMs and under 35% on the die.
# Metal2 keeps only 0.43 um from its wires, whose narrow gaps in the logic leave
# a window at 24% otherwise; its 0.6 um squares serve only a least fill width
# under 1 um. The other layers
# keep the SRAMs free, as they would near the 60% limit. TRANS is kept 1.1 um
# away.
# Over the whole die the free area is one polygon with millions of holes, on
# which fill_region and sizing take hours. The die is therefore filled in tiles,
# the layers in four processes. Each footprint comes from a grid fixed to the
# die and is kept where its centre lies in the free area shrunk by half a
# footprint, and each run of squares along a row becomes one array.
METAL_LAYERS = {"metal1": 8, "metal2": 10, "metal3": 30, "metal4": 50, "metal5": 67}
METAL_KEEP_OUT = 0.2                # plus the 0.3 um border of each footprint
METAL2_KEEP_OUT = 0.13              # the same, just over MFil.c
METAL2_TO_WIRES = 0.43              # least space from a Metal2 square to the layer's shapes, over M2Fil.c
TRANS_KEEP_OUT = 0.8
METAL_SQUARES = ((2.0, 2.6), (1.0, 1.6))
METAL2_SQUARES = ((2.0, 2.6), (1.0, 1.6), (0.6, 1.2))
METAL_TILE = 200.0
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
# The corner cells stay free on every layer: fill over them broke M5Fil.c
# against their own Metal5.
PAD_CELLS = ("sg13g2_IOPad", "bondpad", "sg13g2_Corner")
BLOCK_CELLS = PAD_CELLS + ("RM_IHPSG13", "sg13g2_Corner", "sg13g2_Filler")
OPEN_LAYERS = (10, 67)              # filled over the SRAMs and the ring fillers


def shapes_in(box, *layers):
    region = db.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec_touching(index, box))
    return region


def grid_runs(region, step, runs):
    half = step // 2
    area = region.bbox()
    if area.empty():
        return db.Region()
    centres = db.Region()
    centres.merged_semantics = False
    for row in range((area.bottom - die.bottom) // step, (area.top - die.bottom) // step + 1):
        y = die.bottom + row * step + half
        for column in range((area.left - die.left) // step, (area.right - die.left) // step + 1):
            x = die.left + column * step + half
            centres.insert(db.Box(x, y, x + 1, y + 1))
    placed = {}
    for polygon in centres.inside(region.sized(-half, -half, 2)).each():
        corner = polygon.bbox().p1
        placed.setdefault(corner.y - half, []).append(corner.x - half)
    kept = db.Region()
    for y, columns in placed.items():
        columns.sort()
        first = previous = columns[0]
        for x in columns[1:] + [None]:
            if x is not None and x == previous + step:
                previous = x
                continue
            runs.append((first, y, (previous - first) // step + 1))
            kept.insert(db.Box(first, y, previous + step, y + step))
            if x is not None:
                first = previous = x
    return kept


def metal_squares(number):
    squares = METAL2_SQUARES if number == 10 else METAL_SQUARES
    if number == 10 and metal2_fill_space is not None:
        squares = tuple((square, square + metal2_fill_space) for square, pitch in squares)
    return tuple((square, pitch) for square, pitch in squares if square >= least_fill_width)


def metal_runs(number):
    squares = metal_squares(number)
    keep_distance = METAL2_KEEP_OUT if number == 10 else METAL_KEEP_OUT
    if number == 10 and metal2_fill_space is not None:
        # The squares' border is half the space between them, so the keep-out makes up the rest of M2Fil.c
        keep_distance = max(keep_distance, METAL2_TO_WIRES - metal2_fill_space / 2)
    blocks = pad_blocks if number in OPEN_LAYERS else metal_blocks
    runs = [[] for _ in squares]
    tile = um(METAL_TILE)
    margin = um(METAL_KEEP_OUT + TRANS_KEEP_OUT + 1.0)
    for tile_x in range(die.left, die.right, tile):
        for tile_y in range(die.bottom, die.top, tile):
            box = db.Box(tile_x, tile_y, tile_x + tile, tile_y + tile)
            region = (inside & db.Region(box)) - blocks
            if region.is_empty():
                continue
            near = box.enlarged(margin, margin)
            region -= shapes_in(near, NO_METAL_FILL)
            region -= shapes_in(near, TRANS).sized(um(TRANS_KEEP_OUT))
            keep_out = shapes_in(near, (number, 0), (number, 2), (number, 22), (number, 23), (number, 24))
            region -= keep_out.sized(um(keep_distance))
            for (square, pitch), pass_runs in zip(squares, runs):
                region -= grid_runs(region, um(pitch), pass_runs)
    return runs


metal_blocks = db.Region()
pad_blocks = db.Region()
for inst in top.each_inst():
    if inst.cell.name.startswith(BLOCK_CELLS):
        metal_blocks.insert(inst.bbox())
    if inst.cell.name.startswith(PAD_CELLS):
        pad_blocks.insert(inst.bbox())
metal_blocks.merge()
pad_blocks.merge()

with multiprocessing.get_context("fork").Pool(4) as pool:
    layer_runs = pool.map(metal_runs, METAL_LAYERS.values())

for (name, number), runs in zip(METAL_LAYERS.items(), layer_runs):
    count = 0
    area = 0.0
    for (square, pitch), pass_runs in zip(metal_squares(number), runs):
        fill_cell = layout.create_cell(f"xlt_{name}_fill_{square:g}")
        offset = um((pitch - square) / 2)
        fill_cell.shapes(layout.layer(number, 22)).insert(
            db.Box(offset, offset, offset + um(square), offset + um(square)))
        step = um(pitch)
        for x, y, length in pass_runs:
            top.insert(db.CellInstArray(fill_cell.cell_index(), db.Trans(x, y), db.Vector(step, 0),
                                        db.Vector(0, step), length, 1))
            count += length
        area += sum(length for _, _, length in pass_runs) * square * square
    report.append(f"{name} {count} squares, {area / 1e6:.3f} mm2")

layout.write(gds_out)
print("gds_fill: " + ", ".join(report))
