#!/usr/bin/env python3
# ============================================================================
# make_handoff_sdc_bad.py  Hand-off SDC with the frame_valid budget cut
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()

# The max output delay of frame_valid goes from 3.4 to 3.2 ns
pattern = re.compile(r"^(set_output_delay )3\.4000( .*-max .*\[get_ports \{frame_valid\}\])$", re.M)
text, count = pattern.subn(r"\g<1>3.2000\g<2>", text)
if count != 1:
    sys.exit(f"make_handoff_sdc_bad: {count} frame_valid max output delays in {source}, expected 1")

with open(target, "w") as file:
    file.write(text)
print(f"make_handoff_sdc_bad: wrote {target}")
