"""Layers that differ between two GDS files of the same die, for a metal-only change.

compare_gds_layers.py OLD.gds NEW.gds TOP LAYER[/DATATYPE] ...
    Compares the top cell's geometry layer by layer as the masks see it: the top's own shapes on a layer and every
    cell placed in it (standard cells, via cells, fill cells, arrays) that holds shapes on that layer, with its
    transform. A cell is compared by its content on the layer, down its hierarchy, not by its name, so a via or fill
    cell that the writer names again compares equal when its shapes are the same. The check fails where a layer
    outside the listed ones differs. A layer listed without a datatype stands for all of its datatypes. Each
    changed layer is reported with the top's entries (shapes and placements) removed and added.
"""
import collections
import hashlib
import sys

import klayout.db as db


def placement_key(instance):
    key = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
    if instance.is_regular_array():
        key += " array %s %s %d %d" % (instance.a, instance.b, instance.na, instance.nb)
    return key


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[index] = (info.layer, info.datatype)
    return keys


def digests(layout, top_index):
    """Per cell, per layer: a digest of the cell's geometry on that layer, and the top's entries per layer."""
    keys = layer_keys(layout)
    found = {}
    top_entries = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        entries = collections.defaultdict(list)
        for index, key in keys.items():
            for shape in cell.shapes(index).each():
                entries[key].append("s " + str(shape.text if shape.is_text() else shape.polygon))
        for instance in cell.each_inst():
            where = placement_key(instance)
            for key, digest in found[instance.cell_index].items():
                entries[key].append("i %s %s" % (digest, where))
        own = {}
        for key, items in entries.items():
            items.sort()
            own[key] = hashlib.sha1("\n".join(items).encode()).hexdigest()
        found[cell_index] = own
        if cell_index == top_index:
            top_entries = entries
    return found[top_index], top_entries


def main(old_path, new_path, top, allowed):
    layouts = []
    for path in (old_path, new_path):
        layout = db.Layout()
        layout.read(path)
        cell = layout.cell(top)
        if cell is None:
            raise SystemExit("compare_gds_layers: FAIL no top cell %s in %s" % (top, path))
        layouts.append((layout, cell.cell_index()))
    old_digest, old_entries = digests(*layouts[0])
    new_digest, new_entries = digests(*layouts[1])
    failures = []
    changed = []
    for key in sorted(set(old_digest) | set(new_digest)):
        if old_digest.get(key) == new_digest.get(key):
            continue
        name = "%d/%d" % key
        changed.append(name)
        before = collections.Counter(old_entries.get(key, []))
        after = collections.Counter(new_entries.get(key, []))
        print("compare_gds_layers: layer %s: %d top entries removed, %d added" % (
            name, sum((before - after).values()), sum((after - before).values())))
        if name not in allowed and str(key[0]) not in allowed:
            failures.append("layer %s changed and is not listed" % name)
    print("compare_gds_layers: %d of %d layers changed: %s" % (
        len(changed), len(set(old_digest) | set(new_digest)), " ".join(changed) or "none"))
    for failure in failures:
        print("compare_gds_layers: FAIL %s" % failure)
    if failures:
        sys.exit(1)
    print("compare_gds_layers: PASS")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:]))
