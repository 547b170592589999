# ============================================================================
# make_eco_diode_bad.py  ECO layout with one antenna diode added
# ============================================================================

import re
import sys


def main(good_path, bad_path):
    text = open(good_path).read()
    match = re.search(r"\nCOMPONENTS (\d+) ;\n(.*?)\nEND COMPONENTS", text, re.S)
    if match is None:
        sys.exit(f"no COMPONENTS section in {good_path}")
    lines = match.group(2).split("\n")

    # The diode takes the place of the first four-site filler, so that the
    # component count stays and no other cell changes
    filler = re.compile(r"^(\s*- )\S+ sg13g2_fill_4( .*\+ PLACED \( \d+ \d+ \) \S+ ;)$")
    for index, line in enumerate(lines):
        found = filler.match(line)
        if found is not None:
            lines[index] = f"{found.group(1)}eco_antenna_bad sg13g2_antennanp{found.group(2)}"
            break
    else:
        sys.exit("no four-site filler to replace")

    start, end = match.span(2)
    with open(bad_path, "w") as file:
        file.write(text[:start] + "\n".join(lines) + text[end:])
    print(f"added eco_antenna_bad (sg13g2_antennanp) at line {index + 1} of the components")


if __name__ == "__main__":
    main(*sys.argv[1:])
