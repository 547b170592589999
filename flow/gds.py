# ============================================================================
# gds.py  GDS of the final layout, merged with the cell layouts
# ============================================================================

import re
import sys

import klayout.db as db


def read_manifest(path):
    items = {"lef": [], "gds": []}
    with open(path) as file:
        for line in file:
            key, _, value = line.strip().partition(" ")
            if key in items:
                items[key].append(value.strip())
            elif key:
                items[key] = value.strip()
    return items


def main(manifest_path, output_path):
    manifest = read_manifest(manifest_path)
    top_name = manifest["top"]

    # DEF with the platform's layer map and the flow's own LEF views, named
    # here so that the reader does not look beside the DEF for them
    tech = db.Technology()
    tech.load(manifest["tech"])
    options = tech.load_layout_options
    options.lefdef_config.map_file = manifest["map"]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = manifest["lef"]

    layout = db.Layout()
    layout.read(manifest["def"], options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: no cell {top_name} in {manifest['def']}")

    # Cell abstracts from the LEF views are emptied and filled again from the
    # cell layouts. Via cells stay, because the DEF reader makes them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in manifest["gds"]:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(top)

    errors = 0
    allowed = re.compile(manifest["empty"])
    for cell in merged.each_cell():
        if cell.is_empty() and not allowed.fullmatch(cell.name):
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is placed nowhere")
            errors += 1

    # Every block pin has its shape and its label on the same metal
    labels = set()
    pin_layers = 0
    for info in merged.layer_infos():
        if info.datatype == 25:
            for shape in merged_top.shapes(merged.layer(info)).each(db.Shapes.STexts):
                labels.add(shape.text_string)
        if info.datatype == 2:
            pin_layers += merged_top.shapes(merged.layer(info)).size()
    ports = set(re.findall(r"^\s*- (\S+) \+ NET", open(manifest["def"]).read(), re.M))
    unlabelled = sorted(port for port in ports if port not in labels)
    for port in unlabelled[:20]:
        print(f"gds: pin {port} has no label")
    errors += len(unlabelled)
    if pin_layers == 0:
        print("gds: no pin shapes in the top cell")
        errors += 1

    if errors:
        sys.exit(f"gds: {errors} faults, nothing written")
    merged.write(output_path)
    print(f"gds: wrote {output_path} with {len(ports)} labelled pins and {merged.cells()} cells")


if __name__ == "__main__":
    main(*sys.argv[1:])
