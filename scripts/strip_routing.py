# ============================================================================
# strip_routing.py  A DEF with the signal nets' routing taken out
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
if not section:
    sys.exit("strip_routing: no NETS section")


def strip(match):
    body = match.group(0)
    head, routed, tail = body.partition("+ ROUTED")
    if not routed:
        return body
    # Attributes after the routing, such as + USE, stay
    rest = re.split(r"\n\s*(?=\+ (?!ROUTED))", tail, maxsplit=1)
    kept = ("\n      " + rest[1]) if len(rest) > 1 else " ;\n"
    return head.rstrip() + kept


nets = re.sub(r"^\s*- \S+ .*?;\n", strip, section.group(1), flags=re.M | re.S)
if "+ ROUTED" in nets:
    sys.exit("strip_routing: routing left in the NETS section")
open(target, "w").write(text[:section.start(1)] + nets + text[section.end(1):])
