# ============================================================================
# restore_moved_pins.py  Moved pins of an edit put back in a netlist copy
# ============================================================================

import re
import sys

# Lines of the edit report such as
#   line 27   move  INSTANCE/PIN          OLD_NET -> NEW_NET
report_path, netlist_path, out_path = sys.argv[1:4]
moves = []
for line in open(report_path):
    match = re.search(r"\bmove\s+(\S+)/(\w+)\s+(\S+)\s+->\s+(\S+)", line)
    if match:
        moves.append(tuple(name.replace("\\", "") for name in match.groups()))
if not moves:
    sys.exit("restore: no moved pins in the edit report")

text = open(netlist_path).read()
for instance, pin, old, new in moves:
    cell = re.search(r"\s\\?" + re.escape(instance) + r"\s+\((.*?)\);", text, re.S)
    if not cell:
        sys.exit(f"restore: no instance {instance} in {netlist_path}")
    body = cell.group(1)
    joined = f".{pin}({new})"
    if joined not in body:
        sys.exit(f"restore: {instance} has no {joined}")
    old_name = old if re.fullmatch(r"[A-Za-z_][\w$]*", old) else f"\\{old} "
    body = body.replace(joined, f".{pin}({old_name})", 1)
    text = text[:cell.start(1)] + body + text[cell.end(1):]
    print(f"restore: {instance}/{pin} {new} -> {old}")
open(out_path, "w").write(text)
