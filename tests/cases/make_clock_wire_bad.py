# ============================================================================
# make_clock_wire_bad.py  One clock wire moved by a routing track
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
section = re.search(r"^NETS \d+ ;\n", text, re.M).end()
clock = re.compile(r"^\s*- \S+ .*?;\n", re.M | re.S)
for match in clock.finditer(text, section):
    body = match.group(0)
    if "+ USE CLOCK" not in body:
        continue
    point = re.search(r"\( (\d+) (\d+) \)", body.partition("+ ROUTED")[2])
    if not point:
        continue
    start = match.start() + len(body.partition("+ ROUTED")[0]) + len("+ ROUTED") + point.start()
    moved = f"( {int(point.group(1)) + 480} {point.group(2)} )"
    text = text[:start] + moved + text[start + len(point.group(0)):]
    break
else:
    sys.exit("make_clock_wire_bad: no routed clock net")
open(target, "w").write(text)
