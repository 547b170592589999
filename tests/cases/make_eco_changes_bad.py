# ============================================================================
# make_eco_changes_bad.py  ECO layout with too many moves and a resized flop
# ============================================================================

import re
import sys


def main(good_path, bad_path):
    text = open(good_path).read()
    match = re.search(r"\nCOMPONENTS (\d+) ;\n(.*?)\nEND COMPONENTS", text, re.S)
    if match is None:
        sys.exit(f"no COMPONENTS section in {good_path}")
    lines = match.group(2).split("\n")

    # Every twentieth cell one site to the right, 5% of the cells against a
    # budget of 4%, and the first scan flop one size up
    placed = re.compile(r"^(\s*- \S+ (?!sg13g2_fill)\S+ .*\+ PLACED \( )(\d+)( \d+ \) \S+ ;)$")
    moved = 0
    counted = 0
    resized = None
    for index, line in enumerate(lines):
        found = placed.match(line)
        if found is None:
            continue
        counted += 1
        if resized is None and " sg13g2_sdfrbpq_1 " in line:
            lines[index] = line.replace(" sg13g2_sdfrbpq_1 ", " sg13g2_sdfrbpq_2 ")
            resized = line.split()[1]
        elif counted % 20 == 0:
            lines[index] = f"{found.group(1)}{int(found.group(2)) + 480}{found.group(3)}"
            moved += 1
    if resized is None or moved == 0:
        sys.exit("no placed cells to change")

    start, end = match.span(2)
    with open(bad_path, "w") as file:
        file.write(text[:start] + "\n".join(lines) + text[end:])
    print(f"moved {moved} cells one site, resized {resized}")


if __name__ == "__main__":
    main(*sys.argv[1:])
