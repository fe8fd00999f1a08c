"""Layers that differ between two GDS files of the same die, for a metal-only change.

compare_gds_layers.py OLD.gds NEW.gds TOP LAYER[/DATATYPE] ...
    Compares the top cell's own shapes layer by layer, and the cells placed in it with their transforms, and
    fails where a layer outside the listed ones differs or a placed cell moved, appeared or went away. A layer
    listed without a datatype stands for all of its datatypes. Each changed layer is reported with its shapes
    added and removed.
"""
import sys

import klayout.db as db


def shapes_by_layer(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = set()
        for shape in cell.shapes(index).each():
            shapes.add(str(shape.polygon if not shape.is_text() else shape.text))
        found[(info.layer, info.datatype)] = shapes
    return found


def placements(layout, cell):
    return sorted("%s %s" % (layout.cell(instance.cell_index).name, instance.trans if not instance.is_complex()
                             else instance.cplx_trans) for instance in cell.each_inst())


def main(old_path, new_path, top, allowed):
    old = db.Layout()
    old.read(old_path)
    new = db.Layout()
    new.read(new_path)
    old_top = old.cell(top)
    new_top = new.cell(top)
    if old_top is None or new_top is None:
        raise SystemExit("compare_gds_layers: FAIL no top cell %s" % top)
    failures = []
    if placements(old, old_top) != placements(new, new_top):
        failures.append("the cells placed in %s differ" % top)
    old_shapes = shapes_by_layer(old, old_top)
    new_shapes = shapes_by_layer(new, new_top)
    changed = []
    for key in sorted(set(old_shapes) | set(new_shapes)):
        before = old_shapes.get(key, set())
        after = new_shapes.get(key, set())
        if before == after:
            continue
        name = "%d/%d" % key
        changed.append(name)
        print("compare_gds_layers: layer %s: %d shapes removed, %d added" % (name, len(before - after), len(after - before)))
        if name not in allowed and str(key[0]) not in allowed:
            failures.append("layer %s changed and is not listed" % name)
    print("compare_gds_layers: %d layers changed: %s" % (len(changed), " ".join(changed) or "none"))
    for failure in failures:
        print("compare_gds_layers: FAIL %s" % failure)
    if failures:
        sys.exit(1)
    print("compare_gds_layers: PASS")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:]))
