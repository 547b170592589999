# ============================================================================
# make_gds_layer_bad.py  One Activ box drawn in the top cell of a GDS
# ============================================================================

import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
activ = layout.layer(1, 0)
top.shapes(activ).insert(db.Box(100000, 100000, 101000, 101000))
layout.write(target)
