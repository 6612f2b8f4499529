#!/usr/bin/env python3
"""List the mask layers on which two GDS files of the block differ.

The top cell's own shapes are compared layer by layer, as polygons, and its instances by cell and
place. A changed instance counts against every layer that its cell draws on. The kit's layer table
names each layer.

usage: gds_masks.py BEFORE.gds AFTER.gds LAYERS.lyp
"""
import re
import sys

import klayout.db as db


def layer_names(path):
    """Return {(layer, datatype): name} from a KLayout layer properties file."""
    names = {}
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, flags=re.S):
        source = re.search(r"<source>\s*(\d+)/(\d+)(?:@\d+)?\s*</source>", block)
        name = re.search(r"<name>([^<]*)</name>", block)
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1).strip()
    return names


def cell_layers(layout, cell, cache):
    """Return the (layer, datatype) pairs that a cell draws on, its children included."""
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    cache[cell.cell_index()] = found
    return found


def instances(layout, top):
    """Return {(cell name, transformation): count} of the top cell's instances."""
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        for trans in ([instance.trans] if not instance.is_regular_array() else
                      [instance.trans * db.Trans(instance.a * i + instance.b * j)
                       for i in range(instance.na) for j in range(instance.nb)]):
            key = (name, str(trans))
            counts[key] = counts.get(key, 0) + 1
    return counts


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    names = layer_names(argv[2])
    layouts = []
    for path in argv[:2]:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f"gds_masks: read {path}: top cell {layout.top_cell().name}, {layout.cells()} cells")
    before, after = layouts
    top_before, top_after = before.top_cell(), after.top_cell()

    # Shapes of the top cell, layer by layer
    changed = {}
    pairs = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    for pair in sorted(pairs):
        regions = []
        for layout, top in ((before, top_before), (after, top_after)):
            index = layout.find_layer(*pair)
            regions.append(db.Region(top.shapes(index)) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            changed.setdefault(pair, []).append(f"{difference.count()} shape pieces, {difference.area() / 1e6:.3f} um2")

    # Instances of the top cell: standard cells, memories and vias
    counts_before = instances(before, top_before)
    counts_after = instances(after, top_after)
    cache_before, cache_after = {}, {}
    moved = {}
    for key in set(counts_before) | set(counts_after):
        if counts_before.get(key, 0) == counts_after.get(key, 0):
            continue
        name = key[0]
        layout = after if after.has_cell(name) else before
        cache = cache_after if layout is after else cache_before
        moved[name] = moved.get(name, 0) + abs(counts_before.get(key, 0) - counts_after.get(key, 0))
        for pair in cell_layers(layout, layout.cell(name), cache):
            changed.setdefault(pair, []).append(f"instances of {name}")
    for name, count in sorted(moved.items()):
        print(f"gds_masks: {count} instance places of {name} differ")
    for pair in sorted(changed):
        notes = sorted(set(changed[pair]))
        shown = "; ".join(notes[:3]) + (f"; and {len(notes) - 3} more" if len(notes) > 3 else "")
        print(f"gds_masks: changed {names.get(pair, '?')} {pair[0]}/{pair[1]}: {shown}")
    unchanged = sorted(pairs - set(changed))
    print(f"gds_masks: {len(changed)} layers changed, {len(unchanged)} unchanged: "
          + ", ".join(f"{names.get(p, '?')} {p[0]}/{p[1]}" for p in unchanged))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
