#!/usr/bin/env python3
import os
import sys

import klayout.db as db
import klayout.tl as tl

# TopMetal2 lines wider than this keep the space below to every other TopMetal2 edge that
# runs beside them for longer than the run, in um.
WIDE = 5.0
SPACE = 5.0
RUN = 50.0
TOPMETAL2 = [(134, 0), (134, 22)]   # drawing and fill
NEAR = 20.0                          # widest space still reported as the closest pair


def fail(message):
    print(f"check_tm2_spacing: FAIL {message}")
    sys.exit(1)


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    name = os.environ.get("TOP")
    top = layout.cell(name) if name else (tops[0] if len(tops) == 1 else None)
    if top is None:
        fail(f"{path} has the top cells {', '.join(cell.name for cell in tops)}; set TOP")
    region = db.Region()
    for layer, datatype in TOPMETAL2:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(db.Region(top.begin_shapes_rec(index)))
    return layout, top, region


# Only the special nets of a DEF are read, so that the check can run before the GDS merge.
def read_def(path, lefs):
    if not lefs:
        fail("a DEF needs the technology LEF after it")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    config.produce_special_routing = True
    for setting in ("routing", "pins", "lef_pins", "obstructions", "blockages", "placement_blockages",
                    "cell_outlines", "regions", "labels", "lef_labels", "fills"):
        setattr(config, f"produce_{setting}", False)
    layout = db.Layout()
    # The cells are not needed, and the reader would warn once for each master it lacks.
    tl.Logger.set_verbosity(-1)
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.top_cells()[0]
    index = layout.find_layer(*TOPMETAL2[0])
    region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    return layout, top, region


def main():
    if len(sys.argv) < 2:
        print("usage: check_tm2_spacing.py LAYOUT.gds | LAYOUT.def TECH.lef", file=sys.stderr)
        sys.exit(2)
    path = sys.argv[1]
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    if path.endswith(".def") or path.endswith(".def.gz"):
        layout, top, metal = read_def(path, sys.argv[2:])
    else:
        layout, top, metal = read_gds(path)
    metal.merge()
    if metal.is_empty():
        fail(f"{path} has no TopMetal2 shape")
    scale = 1 / layout.dbu

    # WIDE LINES
    # Shrinking and growing back by half the width keeps only the parts wider than it.
    half = round(WIDE / 2 * scale)
    wide = metal.sized(-half).sized(half) & metal
    print(f"check_tm2_spacing: {top.name}, {metal.count()} TopMetal2 shapes, {wide.count()} of them wider than {WIDE:g} um")
    if wide.is_empty():
        print("check_tm2_spacing: PASS no TopMetal2 line is wide enough for the rule")
        return

    # SPACING
    # Every pair of facing TopMetal2 edges, across a gap or a notch, that project onto each
    # other for longer than the run. A pair counts where one of its edges bounds a wide part
    # for longer than the run.
    wide_edges = wide.edges()
    run = round(RUN * scale)

    def bounds_wide(edge):
        return (db.Edges([edge]) & wide_edges).length() > run

    def pairs(distance):
        return [pair for pair in metal.space_check(round(distance * scale), False, db.Region.Projection, None, run + 1, None).each()
                if bounds_wide(pair.first) or bounds_wide(pair.second)]

    near = pairs(NEAR)
    if near:
        closest = min(near, key=lambda pair: pair.distance())
        box = closest.bbox()
        print(f"check_tm2_spacing: closest side by side run is {closest.distance() / scale:.3f} um apart,"
              f" at ({box.center().x / scale:.1f}, {box.center().y / scale:.1f})")
    faults = [pair for pair in near if pair.distance() < round(SPACE * scale)]
    if faults:
        for pair in sorted(faults, key=lambda pair: pair.distance())[:50]:
            box = pair.bbox()
            run = min(pair.first.length(), pair.second.length()) / scale
            print(f"check_tm2_spacing: FAIL {pair.distance() / scale:.3f} um apart over {run:.1f} um, box"
                  f" ({box.left / scale:.2f}, {box.bottom / scale:.2f}) ({box.right / scale:.2f}, {box.top / scale:.2f})")
        if len(faults) > 50:
            print(f"check_tm2_spacing: FAIL and {len(faults) - 50} more")
        sys.exit(1)
    print(f"check_tm2_spacing: PASS wide TopMetal2 lines keep {SPACE:g} um where they run side by side over {RUN:g} um")


main()
