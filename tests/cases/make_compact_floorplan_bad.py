#!/usr/bin/env python3
# ============================================================================
# make_compact_floorplan_bad.py  Bad placed layouts of the compact revision
# ============================================================================

import re
import sys


def remove_components(text, doomed):
    """Drops the named components and every net entry or pin that names them."""
    head, rest = text.split("\nCOMPONENTS ", 1)
    body, tail = rest.split("\nEND COMPONENTS", 1)
    lines = body.split("\n")
    kept = [lines[0]]
    entry = []
    removed = 0
    for line in lines[1:]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            name = entry[0].split()[1] if entry[0].split()[:1] == ["-"] else None
            if name in doomed:
                removed += 1
            else:
                kept.extend(entry)
            entry = []
    kept.extend(entry)
    count = int(kept[0].split()[0]) - removed
    kept[0] = f"{count} ;"
    text = head + "\nCOMPONENTS " + "\n".join(kept) + "\nEND COMPONENTS" + tail
    for name in doomed:
        text = re.sub(r"\( " + re.escape(name) + r" \S+ \)", "", text)
    return text, removed


def main():
    case, source, target = sys.argv[1:4]
    with open(source) as stream:
        text = stream.read()
    spares = re.findall(r"^\s*- (spare_(\d+)_\S+) ", text, re.MULTILINE)
    if not spares:
        sys.exit("the layout has no spare cells")

    if case == "die_height":
        # The die 22 um higher than the limit allows, 800 um unless given
        limit = float(sys.argv[4]) if len(sys.argv) > 4 else 800.0
        height = round((limit + 22.0) * 1000)
        text, count = re.subn(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                              lambda match: f"DIEAREA ( 0 0 ) ( {match.group(1)} {height} )", text, count=1)
    elif case == "pin_moved":
        # col0_data[0] one track to the right of its released place
        pattern = r"(- col0_data\[0\] \+ NET[^;]*?(?:PLACED|FIXED) \( )(\d+)( \d+ \))"
        text, count = re.subn(pattern, lambda match: match.group(1) + str(int(match.group(2)) + 480) + match.group(3),
                              text, count=1, flags=re.DOTALL)
    elif case == "group_short":
        # One group without its mux
        doomed = {name for name, group in spares if group == "0" and name.endswith("mux2_1")}
        text, count = remove_components(text, doomed)
    elif case == "groups_removed":
        # Three groups in five removed: too little area, and points far from
        # any group
        doomed = {name for name, group in spares if int(group) % 5 < 3}
        text, count = remove_components(text, doomed)
    elif case == "groups_thinned":
        # Four groups in five removed: too little area
        doomed = {name for name, group in spares if int(group) % 5 < 4}
        text, count = remove_components(text, doomed)
    else:
        sys.exit(f"unknown case {case}")
    if not count:
        sys.exit(f"case {case} changed nothing")
    with open(target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
