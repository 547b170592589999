#!/usr/bin/env python3
# ============================================================================
# make_handoff_sdc_bad.py  Hand-off SDC with one port budget changed
# ============================================================================

import re
import sys

kind, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as file:
    text = file.read()

# max: the output delay of frame_valid goes from 3.4 to 3.2 ns
# min: the hold budget of rdo_valid goes from 0 to 0.1 ns
cases = {
    "max": (r"^(set_output_delay )3\.4000( .*-max .*\[get_ports \{frame_valid\}\])$", r"\g<1>3.2000\g<2>"),
    "min": (r"^(set_input_delay )0\.0000( .*-min .*\[get_ports \{rdo_valid\}\])$", r"\g<1>0.1000\g<2>"),
}
if kind not in cases:
    sys.exit(f"make_handoff_sdc_bad: unknown kind {kind}, expected one of {', '.join(cases)}")

pattern, replacement = cases[kind]
text, count = re.subn(pattern, replacement, text, flags=re.M)
if count != 1:
    sys.exit(f"make_handoff_sdc_bad: {count} matching budgets in {source}, expected 1")

with open(target, "w") as file:
    file.write(text)
print(f"make_handoff_sdc_bad: wrote {target} ({kind})")
