# ============================================================================
# splice_nets.py  Routed nets of one DEF put into another
# ============================================================================

import re
import sys


def net_blocks(text):
    """Each net of the NETS section as its whole text, by name."""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit("splice: no NETS section")
    blocks = {}
    for match in re.finditer(r"^\s*- (\S+) .*?;\n", section.group(1), re.M | re.S):
        blocks[match.group(1)] = (match.start() + section.start(1), match.end() + section.start(1))
    return blocks


def main():
    target_path, routed_path, names_path, out_path = sys.argv[1:5]
    target = open(target_path).read()
    routed = open(routed_path).read()
    names = open(names_path).read().split()

    target_blocks = net_blocks(target)
    routed_blocks = net_blocks(routed)

    # Replaced from the end, so that earlier spans stay valid
    spans = []
    for name in names:
        if name not in target_blocks or name not in routed_blocks:
            sys.exit(f"splice: net {name} missing in one of the files")
        start, end = routed_blocks[name]
        text = routed[start:end]

        # A net whose loads all moved away keeps its driver alone and needs
        # no wire
        pins = re.findall(r"\( \S+ \S+ \)", text.split("+")[0])
        if "ROUTED" not in text and len(pins) > 1:
            sys.exit(f"splice: net {name} has no routing in {routed_path}")
        spans.append((target_blocks[name], text))
    for (start, end), text in sorted(spans, reverse=True):
        target = target[:start] + text + target[end:]

    open(out_path, "w").write(target)
    print(f"splice: {len(names)} nets spliced into {out_path}")


if __name__ == "__main__":
    main()
