#!/usr/bin/env python3
import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def fail(message):
    print(f"check_signal_layers: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LEF
# Layers of every via, and the size and class of every macro.
def read_lef(path, via_layers, masters):
    via = macro = None
    for line in read(path).splitlines():
        words = line.split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "VIA" and len(words) >= 2 and macro is None:
            via = words[1]
            via_layers[via] = set()
        elif keyword == "MACRO" and len(words) == 2:
            macro = words[1]
            masters[macro] = {"class": "", "size": (0.0, 0.0)}
        elif via and keyword == "LAYER":
            via_layers[via].add(words[1].rstrip(";"))
        elif macro and keyword == "CLASS" and not masters[macro]["class"]:
            masters[macro]["class"] = words[1].rstrip(";")
        elif macro and keyword == "SIZE":
            masters[macro]["size"] = (float(words[1]), float(words[3]))
        elif keyword == "END" and len(words) == 2:
            if words[1] == via:
                via = None
            elif words[1] == macro:
                macro = None


# DEF
def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else None


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def pad_boxes(text, units, masters):
    """Boxes of the pad cells and bond pads, in DEF units."""
    boxes = []
    placed = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for statement in statements(section(text, "COMPONENTS") or ""):
        match = placed.match(statement)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in masters:
            fail(f"component {name} has the master {master}, which no LEF holds")
        if masters[master]["class"] != "PAD" and not master.startswith("bondpad"):
            continue
        width, height = (value * units for value in masters[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((int(x), int(y), int(x) + width, int(y) + height))
    return boxes


def inside(boxes, left, bottom, right, top):
    return any(box[0] <= left and box[1] <= bottom and right <= box[2] and top <= box[3] for box in boxes)


def wiring(statement):
    """Each wire as (layer, points) and each via as (layer set name, point), from a net's routing."""
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    wires, vias = [], []
    layer, points, index = None, [], 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            if layer:
                wires.append((layer, points))
            layer, points = tokens[index + 1], []
            index += 2
            continue
        if token == "+" or token == "-":
            if layer:
                wires.append((layer, points))
            layer, points = None, []
        elif layer and token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            last = points[-1] if points else (0, 0)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close
        elif layer and token == "RECT":
            close = tokens.index(")", index)
            values = [int(value) for value in tokens[index + 2:close]]
            x, y = points[-1]
            points.extend([(x + values[0], y + values[1]), (x + values[2], y + values[3])])
            index = close
        elif layer and token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            index += 1
        elif layer and token in ("VIRTUAL", "TAPER"):
            pass
        elif layer and points and re.match(r"[A-Za-z_]", token):
            vias.append((token, points[-1]))
        index += 1
    if layer:
        wires.append((layer, points))
    return wires, vias


def main():
    if len(sys.argv) < 3:
        print("usage: check_signal_layers.py ROUTED.def TECH.lef [CELLS.lef ...]", file=sys.stderr)
        sys.exit(2)
    def_path, lef_paths = sys.argv[1], sys.argv[2:]
    via_layers, masters = {}, {}
    for path in lef_paths:
        read_lef(path, via_layers, masters)
    text = read(def_path)

    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{def_path} has no units")
    units = int(match.group(1))
    vias_section = section(text, "VIAS") or ""
    for statement in statements(vias_section):
        name = statement.split()[1]
        layers = set(re.findall(r"\+\s+RECT\s+(\S+)", statement))
        if found := re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement):
            layers |= set(found.groups())
        via_layers[name] = layers
    nets = section(text, "NETS")
    if nets is None:
        fail(f"{def_path} has no NETS section")
    pads = pad_boxes(text, units, masters)
    if not pads:
        fail(f"{def_path} places no pad cell or bond pad")
    metals = {layer for layers in via_layers.values() for layer in layers if layer.startswith(("Metal", "TopMetal"))}
    allowed = set(SIGNAL_LAYERS)

    # SIGNAL WIRES
    routed, offending, wire_count = 0, {}, 0
    for statement in statements(nets):
        name = statement.split()[1]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        wires, vias = wiring(statement)
        if wires or vias:
            routed += 1
        for layer, points in wires:
            wire_count += 1
            if layer not in metals:
                fail(f"net {name} has a wire on {layer}, which is no layer of the technology")
            if layer in allowed or not points:
                continue
            xs, ys = [x for x, _ in points], [y for _, y in points]
            if not inside(pads, min(xs), min(ys), max(xs), max(ys)):
                offending.setdefault(name, set()).add(layer)
        for via, (x, y) in vias:
            if via not in via_layers:
                fail(f"net {name} uses the via {via}, which neither the DEF nor the LEF defines")
            above = {layer for layer in via_layers[via] if layer in metals} - allowed
            if above and not inside(pads, x, y, x, y):
                offending.setdefault(name, set()).update(above)
    if routed == 0:
        fail(f"{def_path} has no routed signal net")

    # PORTS
    # A port lies on its bond pad, in the top metals.
    for statement in statements(section(text, "PINS") or ""):
        name = statement.split()[1]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        for layer, x, y in re.findall(r"\+\s+LAYER\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)", statement, re.S):
            if layer not in allowed and not inside(pads, int(x), int(y), int(x), int(y)):
                offending.setdefault(f"port {name}", set()).add(layer)

    print(f"check_signal_layers: {routed} routed signal nets, {wire_count} wires, {len(pads)} pad cells and bond pads left out")
    if offending:
        for name in sorted(offending)[:50]:
            print(f"check_signal_layers: FAIL {name} is routed on {', '.join(sorted(offending[name]))} outside the pads")
        if len(offending) > 50:
            print(f"check_signal_layers: FAIL and {len(offending) - 50} more nets")
        sys.exit(1)
    print(f"check_signal_layers: PASS every signal wire outside the pads is on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")


main()
