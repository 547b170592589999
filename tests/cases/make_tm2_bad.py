#!/usr/bin/env python3
# ============================================================================
# make_tm2_bad.py  Two wide TopMetal2 lines too close together
# ============================================================================
#
# $PYTHON_EXE tests/cases/make_tm2_bad.py OUTPUT.gds

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_tm2_spacing import topmetal2_layer  # noqa: E402

# Lines of 6 um by 60 um, 3 um apart along their whole length
LINE_WIDTH  = 6.0
LINE_LENGTH = 60.0
LINE_GAP    = 3.0

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_bad")
index = layout.layer(*topmetal2_layer())

for line in range(2):
    bottom = line * (LINE_WIDTH + LINE_GAP)
    top.shapes(index).insert(db.DBox(0.0, bottom, LINE_LENGTH, bottom + LINE_WIDTH))

os.makedirs(os.path.dirname(os.path.abspath(sys.argv[1])), exist_ok=True)
layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]}")
