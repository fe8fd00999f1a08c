"""A picture of a metal-only change: the cells in grey (pads lighter, SRAMs blue-grey), the spares that it uses in
orange with a 30 um frame, and the wires of the nets that it routes in red (Metal2), blue (Metal3) and green (Metal1
and vias).

eco2_change_picture.py FINAL.def NETS.txt SPARES OUT.png LEF...
    NETS.txt lists the routed nets, SPARES is a comma-separated list of instance names, and the LEF files give the
    cells' sizes. Writes OUT.png, 1000 pixels wide.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay


KINDS = ["die", "pad", "cell", "macro", "spare", "Metal2", "Metal3", "other"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def sections(text, name):
    begin = text.index("\n%s " % name)
    return text[begin:text.index("\nEND %s" % name, begin)]


def main(def_path, nets_path, spares, out, lefs):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sizes = lef_sizes(lefs)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco2_change")
    layers = {key: layout.layer(index, 0) for index, key in enumerate(KINDS, 1)}
    top.shapes(layers["die"]).insert(db.DBox(die[0], die[1], die[2], die[3]))
    missing = 0
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", sections(text, "COMPONENTS"), re.M | re.S):
        name, cell, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place is None:
            continue
        if cell not in sizes:
            missing += 1
            continue
        width, height = sizes[cell]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(place.group(1)) / units, float(place.group(2)) / units
        if name in spares:
            kind = "spare"
        elif cell.startswith("RM_"):
            kind = "macro"
        elif cell.startswith("sg13g2_") and "IO" in cell or cell.startswith("bondpad") or "Corner" in cell or "Filler" in cell:
            kind = "pad"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
        if kind == "spare":
            # a frame of 30 um, since a spare is a pixel or two at the die's scale
            centre = db.DPoint(x + width / 2, y + height / 2)
            frame = db.DBox(centre.x - 15, centre.y - 15, centre.x + 15, centre.y + 15)
            corners = [frame.p1, db.DPoint(frame.left, frame.top), frame.p2, db.DPoint(frame.right, frame.bottom), frame.p1]
            top.shapes(layers["spare"]).insert(db.DPath(corners, 3.0))
    if missing:
        raise SystemExit("eco2_change_picture: %d components of cells that no LEF gives" % missing)
    nets = set(open(nets_path).read().split())
    drawn = 0
    for entry in sections(text, "NETS").split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        if name not in nets or "+ ROUTED" not in entry:
            continue
        drawn += 1
        for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0] if words[0] in ("Metal2", "Metal3") else "other"
            points, last = [], None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                px = last[0] if x == "*" else float(x) / units
                py = last[1] if y == "*" else float(y) / units
                last = (px, py)
                points.append(db.DPoint(px, py))
            if len(points) > 1:
                top.shapes(layers[layer]).insert(db.DPath(points, 5.0))
            elif points:
                top.shapes(layers[layer]).insert(db.DBox(points[0].x - 3, points[0].y - 3, points[0].x + 3, points[0].y + 3))
    if drawn == 0:
        raise SystemExit("eco2_change_picture: none of the nets of %s is routed in %s" % (nets_path, def_path))
    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "eco2_change"
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    colours = {"die": (0x000000, 0, 1), "pad": (0xe4e4e4, 0, 0), "cell": (0xcccccc, 0, 0), "macro": (0xa8a8c8, 0, 0),
               "spare": (0xe0a000, 0, 3),
               "Metal2": (0xd00000, 0, 2), "Metal3": (0x0040e0, 0, 2), "other": (0x00a000, 0, 2)}
    for index, key in enumerate(KINDS, 1):
        properties = lay.LayerProperties()
        properties.source = "%d/0@1" % index
        colour, dither, width = colours[key]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither if key not in ("die",) else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(out, 1000, 1000)
    print("eco2_change_picture: %d nets drawn, %d spares, %s" % (drawn, len(spares), out))


if __name__ == "__main__":
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2], set(sys.argv[3].split(",")), sys.argv[4], sys.argv[5:])
