#!/usr/bin/env python3
# ============================================================================
# make_abstract_closed.py  Abstract closed over the whole outline
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()

size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;$", text, flags=re.M)
section = re.search(r"^  OBS\n(.*?)^  END\n(?=END \S+\n)", text, flags=re.M | re.S)
if not size or not section:
    sys.exit(f"make_abstract_closed: no SIZE or no OBS section in {source}")

# Every routing layer of the obstructions is closed from corner to corner,
# the keep-out included, and the footprint is dropped
layers = []
for layer in re.findall(r"^\s*LAYER (\S+) ;$", section.group(1), flags=re.M):
    if layer != "OVERLAP" and layer not in layers:
        layers.append(layer)
if not layers:
    sys.exit(f"make_abstract_closed: no obstruction layer in {source}")

width, height = size.groups()
closed = "  OBS\n"
for layer in layers:
    closed += f"    LAYER {layer} ;\n      RECT 0 0 {width} {height} ;\n"
closed += "  END\n"
text = text[:section.start()] + closed + text[section.end():]

with open(target, "w") as file:
    file.write(text)
print(f"make_abstract_closed: wrote {target} ({', '.join(layers)} closed)")
