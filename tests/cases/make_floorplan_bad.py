#!/usr/bin/env python3
# ============================================================================
# make_floorplan_bad.py  Placed DEF with frame_valid beside the keep-out
# ============================================================================
"""Writes a copy of a placed DEF whose frame_valid pin stands on the bottom
edge under the keep-out, at 95% of the die width.

Usage: make_floorplan_bad.py PLACED_DEF BAD_DEF
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
if not die:
    sys.exit("no DIEAREA in " + source)
width = int(die.group(3))

pin = re.compile(r"(- frame_valid \+ NET frame_valid .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) \w+ ;)", re.S)
if not pin.search(text):
    sys.exit("no placed or fixed frame_valid pin in " + source)
text = pin.sub(lambda m: f"{m.group(1)}{int(width * 0.95)} {m.group(3)}{m.group(4)}", text, count=1)

open(target, "w").write(text)
print(f"moved frame_valid to x = {int(width * 0.95)} in {target}")
