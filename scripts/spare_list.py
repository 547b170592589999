#!/usr/bin/env python3
# ============================================================================
# spare_list.py  Spare cells of a layout, for the chip top
# ============================================================================

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    cells = re.findall(r"- (spare_(\d+)_\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section)
    if not cells:
        sys.exit("the layout has no spare cells")
    cells.sort(key=lambda cell: (int(cell[1]), cell[0]))
    groups = {cell[1] for cell in cells}
    with open(target, "w") as out:
        out.write(f"# Spare cells of {source}, written by scripts/spare_list.py\n")
        out.write(f"# {len(cells)} cells in {len(groups)} groups; inputs on the group's tie net spare_GROUP_low, "
                  "outputs open; x and y of the cell's lower left corner in um\n")
        out.write(f"{'group':>5}  {'instance':<28} {'master':<16} {'x':>9} {'y':>8}  orient\n")
        for name, group, master, x, y, orient in cells:
            out.write(f"{group:>5}  {name:<28} {master:<16} {float(x) / units:9.2f} {float(y) / units:8.2f}  {orient}\n")
    print(f"spare list: {len(cells)} cells in {len(groups)} groups")


if __name__ == "__main__":
    main()
