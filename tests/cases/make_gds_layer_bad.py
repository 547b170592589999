# ============================================================================
# make_gds_layer_bad.py  One box drawn in the top cell of a GDS
# ============================================================================

import sys

import klayout.db as db

# Activ (1/0) by default; a fourth argument gives another layer, such as
# 67/0 for Metal5
source, target, top_name = sys.argv[1:4]
layer, datatype = map(int, (sys.argv[4] if len(sys.argv) > 4 else "1/0").split("/"))
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
index = layout.layer(layer, datatype)
top.shapes(index).insert(db.Box(100000, 100000, 101000, 101000))
layout.write(target)
