# ============================================================================
# make_splice_bad.py  Routed DEF with a joined net's wire moved or raised
# ============================================================================

import re
import sys

# moved: the first start wire of the first joined net shifted by a track;
# raised: a Metal5 wire added to the first routed net
case, start_path, source, branch_path, reroute_path, target = sys.argv[1:7]
text = open(source).read()
start = open(start_path).read()
start_section = re.search(r"^NETS \d+ ;\n", start, re.M).end()
names = open(branch_path if case == "moved" else reroute_path).read().split()
section = re.search(r"^NETS \d+ ;\n", text, re.M).end()
block = re.compile(r"^\s*- (\S+) .*?;\n", re.M | re.S)
for match in block.finditer(text, section):
    if match.group(1) != names[0]:
        continue
    body = match.group(0)
    if case == "moved":
        start_body = next(item.group(0) for item in block.finditer(start, start_section)
                          if item.group(1) == names[0])
        first = re.search(r"(Metal[1-4]) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", start_body)
        if not first or first.group(0) not in body:
            sys.exit(f"make_splice_bad: net {names[0]} has no start wire to move")
        layer, x0, y0, x1, y1 = first.groups()
        shifted = f"{layer} ( {int(x0) + 480} {y0} ) ( {x1 if x1 == '*' else int(x1) + 480} {y1} )"
        body = body.replace(first.group(0), shifted, 1)
    else:
        point = re.search(r"\( (\d+) (\d+) \)", body.partition("+ ROUTED")[2])
        x, y = int(point.group(1)), int(point.group(2))
        body = body.rstrip().rstrip(";") + f"\n      NEW Metal5 ( {x} {y} ) ( {x + 4800} * ) ;\n"
    text = text[:match.start()] + body + text[match.end():]
    break
else:
    sys.exit(f"make_splice_bad: net {names[0]} not found")
open(target, "w").write(text)
