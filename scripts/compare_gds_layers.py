# ============================================================================
# compare_gds_layers.py  Mask layers that differ between two GDS files
# ============================================================================

import argparse
import collections
import fnmatch
import os
import re
import sys

import klayout.db as db

# Layers from Metal1 up, by the kit's names; every other layer lies below
# Metal1 or is not a wiring layer
WIRING = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
          "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}


def layer_names():
    """Layer and datatype to name, from the kit's layer properties."""
    path = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    text = open(path).read()
    names = {}
    for entry in re.finditer(r"<source>(\d+)/(\d+)[^<]*</source>\s*<name>([^<]+)</name>"
                             r"|<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
        if entry.group(1):
            key, name = (int(entry.group(1)), int(entry.group(2))), entry.group(3)
        else:
            key, name = (int(entry.group(5)), int(entry.group(6))), entry.group(4)
        names.setdefault(key, name)
    if not names:
        sys.exit(f"compare: no layer names read from {path}")
    return names


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"compare: no cell {top_name} in {path}")
    return layout, top


def own_shapes(layout, top):
    """Shapes of the top cell itself, by layer, as a multiset of texts."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counter = collections.Counter()
        for shape in top.shapes(index).each():
            counter[str(shape.polygon if not shape.is_text() else shape.text)] += 1
        if counter:
            shapes[(info.layer, info.datatype)] = counter
    return shapes


def instances(layout, top):
    """Instances of the top cell as a multiset of cell name and placement."""
    counter = collections.Counter()
    for instance in top.each_inst():
        counter[(layout.cell(instance.cell_index).name, str(instance.cplx_trans))] += 1
    return counter


def cell_layers(layout, name, cache):
    """Layers that a cell holds, its children included."""
    if name not in cache:
        cell = layout.cell(name)
        found = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
        cache[name] = found
    return cache[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("end")
    parser.add_argument("--top", default="warrigal_enc")
    parser.add_argument("--form", choices=["metal-only", "fallback"], required=True)
    parser.add_argument("--allow-cells", default="",
                        help="in the fallback form, cells that may be added or removed, as patterns")
    parser.add_argument("--held", default="",
                        help="wiring layers that must not differ, such as Via4,Metal5")
    args = parser.parse_args()

    names = layer_names()
    start_layout, start_top = load(args.start, args.top)
    end_layout, end_top = load(args.end, args.top)
    if start_layout.dbu != end_layout.dbu:
        sys.exit("compare: the two files have different database units")

    # Layers whose own shapes differ
    differing = collections.defaultdict(lambda: [0, 0, set()])
    start_shapes = own_shapes(start_layout, start_top)
    end_shapes = own_shapes(end_layout, end_top)
    for key in set(start_shapes) | set(end_shapes):
        before = start_shapes.get(key, collections.Counter())
        after = end_shapes.get(key, collections.Counter())
        removed = sum((before - after).values())
        added = sum((after - before).values())
        if removed or added:
            differing[key][0] += removed
            differing[key][1] += added
            differing[key][2].add("wiring")

    # Layers of the cells that were placed or taken away
    start_cells = instances(start_layout, start_top)
    end_cells = instances(end_layout, end_top)
    start_cache, end_cache = {}, {}
    changed_cells = collections.Counter()
    for (cell, trans), count in (start_cells - end_cells).items():
        changed_cells[("removed", cell)] += count
        for key in cell_layers(start_layout, cell, start_cache):
            differing[key][0] += count
            differing[key][2].add(cell)
    for (cell, trans), count in (end_cells - start_cells).items():
        changed_cells[("added", cell)] += count
        for key in cell_layers(end_layout, cell, end_cache):
            differing[key][1] += count
            differing[key][2].add(cell)

    faults = []
    print(f"{'layer':24s} {'gds':>8s} {'removed':>8s} {'added':>8s}  from")
    for key in sorted(differing):
        removed, added, sources = differing[key]
        name = names.get(key, "unnamed")
        print(f"{name:24s} {key[0]:>4d}/{key[1]:<3d} {removed:8d} {added:8d}  {', '.join(sorted(sources))[:80]}")
        base = name.split(".")[0]
        if base not in WIRING and args.form == "metal-only":
            faults.append(f"{name} differs, a layer below Metal1, in the metal-only form")
        elif base not in WIRING and "wiring" in sources:
            faults.append(f"{name} differs outside the cells, a layer below Metal1")
        if base in args.held.split(","):
            faults.append(f"{name} differs, a layer that the change must hold")
    for (kind, cell), count in sorted(changed_cells.items()):
        if cell.startswith("VIA_") or cell.startswith("via"):
            continue
        print(f"cells {kind:8s} {count:6d} {cell}")
        allowed = [pattern for pattern in args.allow_cells.split(",") if pattern]
        if args.form == "fallback" and not any(fnmatch.fnmatch(cell, pattern) for pattern in allowed):
            faults.append(f"{count} {cell} {kind}, not a cell that the change may add or remove")
        if args.form == "metal-only":
            faults.append(f"{count} {cell} {kind} in the metal-only form")

    front = sorted({names.get(key, 'unnamed') for key in differing
                    if names.get(key, 'unnamed').split('.')[0] not in WIRING})
    print(f"layers that differ: {len(differing)}; below Metal1 or not wiring: {', '.join(front) or 'none'}")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"COMPARE GDS LAYERS: FAIL ({len(faults)} faults)")
        sys.exit(1)
    print("COMPARE GDS LAYERS: PASS")


if __name__ == "__main__":
    main()
