#!/usr/bin/env python3
# ============================================================================
# check_tm2_spacing.py  Spacing of wide parallel TopMetal2 lines
# ============================================================================

import argparse
import json
import os
import sys

import klayout.db as db

KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
LAYER_MAP = os.path.join(KIT_TECH, "sg13g2.map")
RULE_VALUES = os.path.join(KIT_TECH, "drc", "rule_decks", "sg13g2_tech_default.json")


def fail(text):
    print(f"CHECK TM2 SPACING: FAIL ({text})")
    sys.exit(1)


# Drawing layer and datatype of TopMetal2 from the kit's layer map
def topmetal2_layer():
    found = []
    with open(LAYER_MAP) as layer_map:
        for line in layer_map:
            fields = line.split()
            if len(fields) != 4 or fields[0] != "TopMetal2":
                continue
            if "NET" in fields[1].split(","):
                found.append((int(fields[2]), int(fields[3])))
    if len(found) != 1:
        raise ValueError(f"{LAYER_MAP} gives {len(found)} drawing layers for TopMetal2")
    return found[0]


# Space, width and run length of the kit's rule TM2.bR, in um
def rule_values():
    with open(RULE_VALUES) as values:
        rules = json.load(values)["drc_rules"]
    return rules["TM2_bR"], rules["TM2_bR_w"], rules["TM2_bR_cr"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, when the file holds several")
    arguments = parser.parse_args()

    try:
        layer, datatype = topmetal2_layer()
        space, width, run = rule_values()
    except (OSError, KeyError, ValueError) as error:
        fail(f"kit values unreadable: {error}")

    if not os.path.isfile(arguments.gds):
        fail(f"cannot read {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            fail(f"no cell {arguments.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells, name one with --top")
        top = tops[0]
    dbu = layout.dbu

    # ------------------------------------------------------------------------
    # Lines
    # ------------------------------------------------------------------------

    index = layout.find_layer(layer, datatype)
    lines = db.Region()
    if index is not None:
        lines = db.Region(top.begin_shapes_rec(index))
    lines.merge()

    # Parts of lines wider than the rule's width survive shrinking by half
    # of it and growing back
    half = int(round(width / 2 / dbu))
    wide = lines.sized(-half).sized(half)

    polygons = [polygon for polygon in lines.each()]
    is_wide = [not db.Region(polygon).interacting(wide).is_empty() for polygon in polygons]

    # ------------------------------------------------------------------------
    # Pairs within the spacing of a wide line
    # ------------------------------------------------------------------------

    reach = int(round(space / dbu))
    boxes = sorted(((polygon.bbox(), flag) for polygon, flag in zip(polygons, is_wide)),
                   key=lambda item: item[0].left)
    pairs = 0
    for first, (box, flag) in enumerate(boxes):
        grown = box.enlarged(reach, reach)
        for other, other_flag in boxes[first + 1:]:
            if other.left >= grown.right:
                break
            if (flag or other_flag) and grown.overlaps(other):
                pairs += 1

    # Facing edges closer than the space, with a common run longer than the
    # rule's, between a wide part and any line, its own included. Shielding
    # is off, because each wide part lies on its own line, which would then
    # shield it from every other line.
    violations = wide.separation_check(
        lines, reach, False, db.Metrics.Euclidian, None,
        int(round(run / dbu)) + 1, None, False)

    print(f"layout         {arguments.gds}, top cell {top.name}")
    print(f"layer          TopMetal2 {layer}/{datatype}")
    print(f"rule           space {space} um where a line is wider than {width} um"
          f" and the run exceeds {run} um")
    print(f"shapes         {len(polygons)} TopMetal2 shapes, {sum(is_wide)} wider than {width} um")
    print(f"pairs checked  {pairs} within {space} um of each other")
    print(f"violations     {violations.count()}")
    for edge_pair in list(violations.each())[:20]:
        box = edge_pair.bbox()
        print(f"  at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to"
              f" ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um,"
              f" {edge_pair.distance() * dbu:.3f} um apart")

    if violations.count():
        fail(f"{violations.count()} places closer than {space} um, {len(polygons)} shapes,"
             f" {pairs} pairs checked")
    print(f"CHECK TM2 SPACING: PASS ({len(polygons)} shapes, {pairs} pairs checked)")


if __name__ == "__main__":
    main()
