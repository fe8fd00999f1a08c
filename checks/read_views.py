import json
import os
import re
import sys
from collections import Counter
from pathlib import Path

SIDES = ("west", "north", "east", "south")
SUPPLY_USE = {"VDD": "POWER", "IOVDD": "POWER", "VSS": "GROUND", "IOVSS": "GROUND"}
LEF_DIRECTION = {"in": "INPUT", "out": "OUTPUT"}
FILL_LAYERS = {"Activ": (1, 22), "GatPoly": (5, 22), "Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22),
               "Metal4": (50, 22), "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22)}
OBSTRUCTION_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
EDGE_SEAL = (39, 0)
PIN_LABEL = (134, 25)
TOLERANCE = 0.001           # um, one database unit
PITCH_TOLERANCE = 1.0       # um, pads are placed on whole microns

failures = []


def fail(message):
    failures.append(message)
    print(f"read_views: FAIL {message}")


def finish(label):
    if failures:
        sys.exit(f"read_views: {label}: {len(failures)} failures")
    print(f"read_views: {label}: passed")


# DOCUMENTS
def list_tables(path):
    """Every list-table of an RST file, as its section title and its rows of cell texts."""
    lines = Path(path).read_text().splitlines()
    tables = []
    section = ""
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and line.strip() and re.fullmatch(r"([-~=^])\1+", lines[index + 1].strip()):
            section = line.strip()
        if line.strip().startswith(".. list-table::"):
            rows = []
            index += 1
            while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
                text = lines[index].strip()
                if text.startswith("* - "):
                    rows.append([text[4:].strip()])
                elif text.startswith("- ") and rows:
                    rows[-1].append(text[2:].strip())
                elif text == "-" and rows:
                    rows[-1].append("")
                elif text == "* -":
                    rows.append([""])
                index += 1
            tables.append((section, rows))
            continue
        index += 1
    return tables


def literal(text):
    return re.sub(r"``([^`]*)``", r"\1", text)


def pad_list(path):
    """The pad list's slots by side, in slot order, each a dictionary of the table's columns."""
    text = Path(path).read_text()
    slots = {}
    for section, rows in list_tables(path):
        side = section.split()[0].lower() if section else ""
        if side not in SIDES:
            continue
        header = [column.lower() for column in rows[0]]
        entries = [dict(zip(header, (literal(cell) for cell in row))) for row in rows[1:]]
        slots[side] = sorted(entries, key=lambda entry: int(entry["slot"]))
    if sorted(slots) != sorted(SIDES):
        sys.exit(f"read_views: {path} lists the sides {sorted(slots)}")
    # The sentence under each side's title gives the direction of its count.
    for side in SIDES:
        match = re.search(rf"{side.capitalize()} side.*?Slots are counted from (\w+) to (\w+)", text, re.S)
        if not match:
            sys.exit(f"read_views: {path} does not say how the {side} side is counted")
        if match.group(1) in ("north", "east"):
            slots[side].reverse()
    return slots


def electrical(path):
    for section, rows in list_tables(path):
        if section == "Electrical":
            return {literal(row[0]): literal(row[1]) for row in rows[1:]}
    sys.exit(f"read_views: {path} has no electrical table")


def plan_clocks(path):
    """Period and setup and hold uncertainty of each clock in the plan's clock table, in ns."""
    for _, rows in list_tables(path):
        if rows and rows[0][:2] == ["clock", "source"]:
            clocks = {}
            for row in rows[1:]:
                period = float(re.match(r"([\d.]+) ns", row[2]).group(1))
                setup, hold = (float(value) for value in re.findall(r"[\d.]+", row[3]))
                for name in re.findall(r"``(\w+)``", row[0]):
                    clocks[name] = {"period": period, "setup": setup, "hold": hold}
            return clocks
    sys.exit(f"read_views: {path} has no clock table")


def plan_outline(path):
    """Width and height of the frozen die in um, from the plan's row that READ_VIEWS_DIE_ROW names."""
    label = os.environ.get("READ_VIEWS_DIE_ROW", "die")
    for _, rows in list_tables(path):
        for row in rows:
            if row[0] == label and re.fullmatch(r"[\d.]+ x [\d.]+ um", row[1]):
                width, height = (float(value) for value in re.findall(r"[\d.]+", row[1]))
                return width, height
    sys.exit(f"read_views: {path} gives no frozen die")


# LEF AND GDS
def read_layout(path, lef=False):
    import klayout.db as db
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if lef:
        config = options.lefdef_config
        config.produce_cell_outlines = True
        config.produce_labels = True
        config.produce_pins = True
        config.produce_obstructions = True
        options.lefdef_config = config
    layout.read(str(path), options)
    return layout


def box_um(box, layout):
    return tuple(round(value * layout.dbu, 3) for value in (box.left, box.bottom, box.right, box.top))


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def lef_pins(layout):
    """Pin name and box of every port shape of the LEF's macro, from its labels."""
    top = layout.top_cell()
    pins = []
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if not name.endswith(".PIN"):
            continue
        label_layer = layout.find_layer(name.replace(".PIN", ".LABEL"))
        labels = [] if label_layer is None else [
            (shape.text_string, shape.text.x, shape.text.y) for shape in top.shapes(label_layer).each()]
        for shape in top.shapes(index).each():
            box = shape.bbox()
            names = {label for label, x, y in labels if box.left <= x <= box.right and box.bottom <= y <= box.top}
            if len(names) != 1:
                fail(f"LEF pin shape {box_um(box, layout)} on {name} carries the labels {sorted(names)}")
                continue
            pins.append({"name": names.pop(), "box": box_um(box, layout)})
    return pins


def lef_pin_properties(path):
    """DIRECTION and USE of each LEF pin, read from the text, since KLayout keeps neither."""
    properties = {}
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", Path(path).read_text(), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", match.group(2))
        use = re.search(r"USE (\w+)", match.group(2))
        properties[match.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else None)
    return properties


def side_of(box, die):
    left, bottom, right, top = box
    distances = {"west": left, "south": bottom, "east": die[0] - right, "north": die[1] - top}
    side = min(distances, key=distances.get)
    return side, distances[side]


def along(side, box):
    """Centre of a box along its side, counted from west or south."""
    left, bottom, right, top = box
    return (left + right) / 2 if side in ("north", "south") else (bottom + top) / 2


def check_layout(padlist_path, plan_path, lef_path, gds_path, magic_cells_path):
    import klayout.db as db
    slots = pad_list(padlist_path)
    die = plan_outline(plan_path)

    # OUTLINES
    lef = read_layout(lef_path, lef=True)
    lef_top = lef.top_cell()
    outline_layer = lef.find_layer("OUTLINE")
    outline = box_um(lef_top.bbox_per_layer(outline_layer), lef) if outline_layer is not None else None
    gds = read_layout(gds_path)
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [lef_top.name]:
        fail(f"GDS top cells {tops}, the LEF's macro is {lef_top.name}")
    gds_top = gds.cell(lef_top.name)
    if gds_top is None:
        fail(f"GDS has no cell {lef_top.name}")
        finish("LEF and GDS")
    gds_box = box_um(gds_top.bbox(), gds)
    die_box = (0.0, 0.0, die[0], die[1])
    print(f"read_views: die {die[0]} x {die[1]} um in the plan, LEF outline {outline}, GDS top cell {gds_box}")
    if outline is None or not same_box(outline, die_box):
        fail(f"LEF outline {outline} is not the plan's die {die_box}")
    if not same_box(gds_box, die_box):
        fail(f"GDS top cell {gds_box} is not the plan's die {die_box}")

    # LEF PINS AGAINST THE PAD LIST
    pins = lef_pins(lef)
    properties = lef_pin_properties(lef_path)
    expected = Counter(entry["port or net"] for side in SIDES for entry in slots[side])
    found = Counter(pin["name"] for pin in pins)
    if found != expected:
        fail(f"LEF pins differ from the pad list: missing {sorted((expected - found).elements())}, "
             f"extra {sorted((found - expected).elements())}")
    insets = set()
    by_side = {side: [] for side in SIDES}
    for pin in pins:
        side, inset = side_of(pin["box"], die)
        insets.add(round(inset, 3))
        by_side[side].append(pin)
    for side in SIDES:
        placed = sorted(by_side[side], key=lambda pin: along(side, pin["box"]))
        names = [pin["name"] for pin in placed]
        listed = [entry["port or net"] for entry in slots[side]]
        if names != listed:
            fail(f"{side} side: LEF pins in the order {names}, the pad list has {listed}")
            continue
        centres = [along(side, pin["box"]) for pin in placed]
        pitch = (centres[-1] - centres[0]) / (len(centres) - 1)
        worst = max(abs(centre - centres[0] - index * pitch) for index, centre in enumerate(centres))
        print(f"read_views: {side} side: {len(placed)} pins in pad list order, pitch {pitch:.2f} um, "
              f"first slot at {centres[0]:.1f} um, largest step error {worst:.2f} um")
        if worst > PITCH_TOLERANCE:
            fail(f"{side} side: a pin lies {worst:.2f} um off its even slot pitch")
        for entry, pin in zip(slots[side], placed):
            net = entry["port or net"]
            direction, use = properties.get(net, (None, None))
            if net in SUPPLY_USE:
                if use != SUPPLY_USE[net]:
                    fail(f"LEF pin {net} has USE {use}, not {SUPPLY_USE[net]}")
            elif direction != LEF_DIRECTION.get(entry["dir"]) or use != "SIGNAL":
                fail(f"LEF pin {net} is {direction} {use}, the pad list has '{entry['dir']}'")
    if len(insets) != 1:
        fail(f"bond-pad pins lie at different distances from the die edge: {sorted(insets)} um")
    else:
        print(f"read_views: every bond-pad pin lies {insets.pop()} um inside the die edge")
    missing = [layer for layer in OBSTRUCTION_LAYERS if lef.find_layer(f"{layer}.OBS") is None
               or lef_top.shapes(lef.find_layer(f"{layer}.OBS")).is_empty()]
    if missing:
        fail(f"LEF has no obstruction on {missing}")

    # BOND PADS, PAD CELLS AND LABELS OF THE GDS
    bond_pads = []
    pad_cells = []
    passive = Counter()
    for instance in gds_top.each_inst():
        master = instance.cell.name
        box = box_um(instance.bbox(), gds)
        if master.startswith("bondpad"):
            bond_pads.append(box)
        elif master.startswith("sg13g2_IOPad"):
            pad_cells.append({"master": master, "box": box, "name": instance.property(1)})
        elif master.startswith(("sg13g2_Corner", "sg13g2_Filler")):
            passive[master.split("_")[1].rstrip("0123456789")] += 1
    print(f"read_views: GDS pad ring: {len(pad_cells)} pad cells, {len(bond_pads)} bond pads, "
          f"{passive['Corner']} corner cells, {passive['Filler']} pad fillers")
    slot_count = sum(expected.values())
    if len(pad_cells) != slot_count or len(bond_pads) != slot_count:
        fail(f"GDS has {len(pad_cells)} pad cells and {len(bond_pads)} bond pads, the pad list {slot_count} slots")
    if passive["Corner"] != 4 or passive["Filler"] == 0:
        fail(f"GDS pad ring has {passive['Corner']} corner cells and {passive['Filler']} fillers")
    label_layer = gds.find_layer(*PIN_LABEL)
    labels = [] if label_layer is None else [
        (shape.text_string, shape.text.x * gds.dbu, shape.text.y * gds.dbu)
        for shape in gds_top.shapes(label_layer).each(db.Shapes.STexts)]
    for side in SIDES:
        placed = sorted(by_side[side], key=lambda pin: along(side, pin["box"]))
        for entry, pin in zip(slots[side], placed):
            box = pin["box"]
            if not any(same_box(box, bond_pad) for bond_pad in bond_pads):
                fail(f"LEF pin {pin['name']} at {box} has no bond pad under it in the GDS")
            if not any(name == pin["name"] and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for name, x, y in labels):
                fail(f"GDS has no label {pin['name']} on the bond pad at {box}")
            behind = [cell for cell in pad_cells if touches_inside(side, box, cell["box"])]
            if len(behind) != 1:
                fail(f"{len(behind)} pad cells behind the bond pad of {pin['name']} at {box}")
                continue
            cell = behind[0]
            if cell["name"] != entry["pad"] or cell["master"] != entry["cell"]:
                fail(f"{side} slot {entry['slot']}: GDS pad {cell['name']} ({cell['master']}), "
                     f"the pad list has {entry['pad']} ({entry['cell']})")

    # MAGIC'S READING
    # An array counts once in both readings.
    placed = Counter(instance.cell.name for instance in gds_top.each_inst())
    magic = Counter()
    for line in Path(magic_cells_path).read_text().splitlines():
        master, count = line.split()
        magic[master] = int(count)
    differ = sorted(master for master in set(placed) | set(magic) if placed[master] != magic[master])
    print(f"read_views: KLayout and Magic each read {len(placed)} and {len(magic)} cells placed "
          f"{sum(placed.values())} and {sum(magic.values())} times in {lef_top.name}")
    if differ:
        fail(f"KLayout and Magic count different placements of {differ[:10]}")

    # SEAL RING AND FILL
    seal_layer = gds.find_layer(*EDGE_SEAL)
    seals = [instance for instance in gds_top.each_inst() if instance.cell.name.startswith("sealring")]
    for seal in seals:
        edge_seal = None if seal_layer is None or seal.cell.bbox_per_layer(seal_layer).empty() else \
            box_um(seal.cell.bbox_per_layer(seal_layer).transformed(seal.trans), gds)
        print(f"read_views: seal ring {seal.cell.name} at {box_um(seal.bbox(), gds)}, EdgeSeal {edge_seal}")
    if len(seals) != 1 or not same_box(box_um(seals[0].bbox(), gds), die_box) \
            or seal_layer is None or seals[0].cell.bbox_per_layer(seal_layer).empty():
        fail(f"GDS has {len(seals)} seal rings, and needs one with EdgeSeal on the die's outline")
    counts = {}
    for name, (layer, datatype) in FILL_LAYERS.items():
        index = gds.find_layer(layer, datatype)
        counts[name] = 0 if index is None else db.Region(gds_top.begin_shapes_rec(index)).count()
    print("read_views: fill shapes " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    empty = [name for name, count in counts.items() if count == 0]
    if empty:
        fail(f"GDS has no fill on {empty}")
    finish("LEF and GDS")


def touches_inside(side, bond_pad, cell):
    """True where a pad cell stands against the inner edge of a bond pad and spans its centre."""
    left, bottom, right, top = bond_pad
    x = (left + right) / 2
    y = (bottom + top) / 2
    if side == "south":
        return abs(cell[1] - top) <= TOLERANCE and cell[0] < x < cell[2]
    if side == "north":
        return abs(cell[3] - bottom) <= TOLERANCE and cell[0] < x < cell[2]
    if side == "west":
        return abs(cell[0] - right) <= TOLERANCE and cell[1] < y < cell[3]
    return abs(cell[2] - left) <= TOLERANCE and cell[1] < y < cell[3]


# LIBERTY PORTS
def signal_ports(slots):
    ports = {}
    for side in SIDES:
        for entry in slots[side]:
            if entry["dir"] in ("in", "out"):
                ports[entry["port or net"]] = entry
    return ports


def check_liberty_ports(padlist_path, json_paths):
    ports = signal_ports(pad_list(padlist_path))
    for json_path in json_paths:
        modules = json.loads(Path(json_path).read_text())["modules"]
        if len(modules) != 1:
            fail(f"{json_path}: {len(modules)} cells, not one")
            continue
        cell, module = next(iter(modules.items()))
        bits = {}
        for name, port in module["ports"].items():
            width = len(port["bits"])
            offset = port.get("offset", 0)
            for bit in range(width):
                bits[f"{name}[{offset + bit}]" if width > 1 else name] = port["direction"]
        directions = {"in": "input", "out": "output"}
        for name, entry in ports.items():
            if name not in bits:
                fail(f"{json_path}: port {name} of the pad list is not in the Liberty")
            elif bits[name] != directions[entry["dir"]]:
                fail(f"{json_path}: port {name} is an {bits[name]}, the pad list has '{entry['dir']}'")
        extra = sorted(set(bits) - set(ports))
        if extra:
            fail(f"{json_path}: ports not in the pad list: {extra}")
        print(f"read_views: {json_path}: cell {cell}, {len(bits)} ports against {len(ports)} signal pads")
    finish("Liberty ports")


# BOARD BUDGETS
BUDGET = re.compile(r"(input|output) delay (-?[\d.]+) ns (min|max), (-?[\d.]+) ns (min|max) "
                    r"(?:after|against) (\w+)(?: (falls|rising))?")


def write_board(padlist_path, plan_path, out_dir):
    """A board around the chip's model: the pad list's port budgets and loads, and the plan's clocks and
    derate."""
    slots = pad_list(padlist_path)
    ports = signal_ports(slots)
    clocks = plan_clocks(plan_path)
    board = electrical(padlist_path)
    edge = float(re.match(r"([\d.]+) ns", board["board edges at the inputs"]).group(1))
    derate = re.search(r"every delay derated by ([\d.]+)%", Path(plan_path).read_text())
    if not derate:
        sys.exit(f"read_views: {plan_path} gives no derate")
    derate = float(derate.group(1)) / 100

    # CLOCKS
    lines = []
    clock_ports = [name for name, entry in ports.items() if entry["timing"].startswith("clock")]
    forwarded = {name: entry["timing"].split()[1].rstrip(",") for name, entry in ports.items()
                 if entry["timing"].startswith("forwarded")}
    for name in clock_ports:
        lines.append(f"create_clock -name {name} -period {clocks[name]['period']} [get_ports {{{name}}}]")
    for name, master in forwarded.items():
        lines.append(f"create_generated_clock -name {name} -source [get_ports {{{master}}}] "
                     f"-master_clock {master} -divide_by 1 [get_ports {{{name}}}]")
    for name in clock_ports + list(forwarded):
        lines.append(f"set_clock_uncertainty -setup {clocks[name]['setup']} [get_clocks {{{name}}}]")
        lines.append(f"set_clock_uncertainty -hold {clocks[name]['hold']} [get_clocks {{{name}}}]")
    lines.append("set_propagated_clock [all_clocks]")

    # BOARD
    budgets = []
    # The model's delay arcs carry no derate, while its checks hold it already.
    lines.append(f"set_timing_derate -cell_delay -early {1 - derate:.3f}")
    lines.append(f"set_timing_derate -cell_delay -late {1 + derate:.3f}")
    for name, entry in ports.items():
        if entry["dir"] == "in":
            lines.append(f"set_input_transition {edge} [get_ports {{{name}}}]")
        else:
            load = float(re.match(r"([\d.]+) pF", entry["load"]).group(1))
            lines.append(f"set_load {load} [get_ports {{{name}}}]")
        match = BUDGET.search(entry["timing"])
        if not match:
            continue
        kind, first, first_bound, second, second_bound, clock, edge_name = match.groups()
        values = {first_bound: first, second_bound: second}
        fall = " -clock_fall" if edge_name == "falls" else ""
        for bound in ("max", "min"):
            lines.append(f"set_{kind}_delay -clock {clock}{fall} -{bound} {values[bound]} [get_ports {{{name}}}]")
        budgets.append(f"{name} {kind} {clock} {values['max']} {values['min']}")

    # WRAPPER
    directions = {}
    widths = Counter()
    for name, entry in ports.items():
        base = name.split("[")[0]
        directions[base] = "input" if entry["dir"] == "in" else "output"
        if "[" in name:
            widths[base] += 1
    declarations = [f"  {direction} {f'[{widths[base] - 1}:0] ' if widths[base] else ''}{base};"
                    for base, direction in directions.items()]
    connections = ",\n".join(f"    .{base}({base})" for base in directions)
    verilog = (f"module board ({', '.join(directions)});\n" + "\n".join(declarations) +
               f"\n  xlt_chip u_chip (\n{connections});\nendmodule\n")

    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    (out / "board.v").write_text(verilog)
    (out / "board.sdc").write_text("\n".join(lines) + "\n")
    (out / "budgets.txt").write_text("\n".join(budgets) + "\n")
    print(f"read_views: board for the model: {len(budgets)} ports with budgets, input edges {edge} ns, "
          f"derate {derate:.0%}")


if __name__ == "__main__":
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "layout":
        check_layout(*arguments)
    elif command == "liberty-ports":
        check_liberty_ports(arguments[0], arguments[1:])
    elif command == "board":
        write_board(*arguments)
    else:
        sys.exit(f"read_views: unknown command {command}")
