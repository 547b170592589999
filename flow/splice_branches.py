# ============================================================================
# splice_branches.py  Routed and joined nets put back into the edited DEF
# ============================================================================

import re
import sys

# Wiring that may not be new: Via4 and the layers above it
HELD_LAYERS = ("Metal5", "TopMetal1", "TopMetal2")
HELD_VIAS = ("Via4", "TopVia1", "TopVia2")


def net_blocks(text):
    """Each net of the NETS section as its span, by name."""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit("splice: no NETS section")
    blocks = {}
    for match in re.finditer(r"^\s*- (\S+) .*?;\n", section.group(1), re.M | re.S):
        blocks[match.group(1)] = (match.start() + section.start(1), match.end() + section.start(1))
    return blocks


def wiring(block):
    """Header and wiring elements of one net's text."""
    body = block.rstrip().rstrip(";")
    parts = re.split(r"\s\+ ROUTED\s|\sNEW\s", body)
    return parts[0], [" ".join(part.split()) for part in parts[1:]]


# Default wire widths in database units (1000 a micron)
WIDTHS = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200}


def boxes(element):
    """Metal boxes of a wire or patch element; None for a via."""
    words = element.replace("(", " ").replace(")", " ").split()
    layer = words[0]
    if "RECT" in words:
        x, y = int(words[1]), int(words[2])
        dx0, dy0, dx1, dy1 = map(int, words[words.index("RECT") + 1:words.index("RECT") + 5])
        return layer, [(x + dx0, y + dy0, x + dx1, y + dy1)]
    numbers = [word for word in words[1:] if word == "*" or word.lstrip("-").isdigit()]
    if len(numbers) < 4:
        return layer, None
    x0, y0 = int(numbers[0]), int(numbers[1])
    x1 = x0 if numbers[2] == "*" else int(numbers[2])
    y1 = y0 if numbers[3] == "*" else int(numbers[3])
    half = WIDTHS.get(layer, 200) // 2
    return layer, [(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)]


def subtract(box, cutter):
    """Parts of box outside cutter."""
    x0, y0, x1, y1 = box
    c0, d0, c1, d1 = cutter
    if c0 >= x1 or c1 <= x0 or d0 >= y1 or d1 <= y0:
        return [box]
    parts = []
    if d0 > y0:
        parts.append((x0, y0, x1, d0))
    if d1 < y1:
        parts.append((x0, d1, x1, y1))
    top, bottom = max(y0, d0), min(y1, d1)
    if c0 > x0:
        parts.append((x0, top, c0, bottom))
    if c1 < x1:
        parts.append((c1, top, x1, bottom))
    return parts


def covered(element, elements):
    """An element whose metal lies within the wiring of the others."""
    layer, pieces = boxes(element)
    if pieces is None:
        return element in elements
    for other in elements:
        other_layer, other_boxes = boxes(other)
        if other_layer != layer or other_boxes is None:
            continue
        pieces = [part for piece in pieces for part in subtract(piece, other_boxes[0])]
        if not pieces:
            return True
    return False


def is_held(element):
    words = element.split()
    if words[0] in HELD_LAYERS:
        return True
    return any(word.startswith(HELD_VIAS) for word in words)


def main():
    target_path, routed_path, reroute_path, branch_path, released_path, out_path = sys.argv[1:7]
    target = open(target_path).read()
    routed = open(routed_path).read()
    reroute = open(reroute_path).read().split()
    branch = open(branch_path).read().split()
    released = open(released_path).read().split()

    target_blocks = net_blocks(target)
    routed_blocks = net_blocks(routed)

    spans = []
    failed = []
    for name in reroute + branch + released:
        if name not in target_blocks or name not in routed_blocks:
            sys.exit(f"splice: net {name} missing in one of the files")
        text = routed[slice(*routed_blocks[name])]
        header, elements = wiring(text)
        if not elements:
            sys.exit(f"splice: net {name} has no routing in {routed_path}")
        start = []
        if name in branch or name in released:
            start = wiring(target[slice(*target_blocks[name])])[1]
        new = [element for element in elements if element not in start]
        kept = [element for element in start if element in elements]
        lost = [element for element in start if element not in elements]
        for element in new:
            if is_held(element):
                failed.append(f"{name}: new wiring on a held layer: {element}")

        # The router may split a start wire where the branch joins it, or
        # cover a patch with a new wire. Start metal that the new wiring
        # does not cover would be a moved wire. A net that was left to the
        # router, because it passed over a used spare cell, may move on the
        # layers that the change may alter, and on no other.
        split = [element for element in lost if covered(element, elements)]
        for element in lost:
            if element in split:
                continue
            if name in released and not is_held(element):
                continue
            failed.append(f"{name}: start wiring moved: {element}")

        lines = [f"{header.rstrip()}\n      + ROUTED {elements[0]}"]
        lines += [f"      NEW {element}" for element in elements[1:]]
        spans.append((target_blocks[name], " \n".join(lines) + " ;\n"))
        kind = "joined" if name in branch else "moved" if name in released else "routed"
        print(f"splice: {kind:6} {name}: {len(kept)} start elements kept, {len(split)} split or "
              f"covered, {len(new)} new")

    if failed:
        for line in failed:
            print(f"FAIL {line}")
        sys.exit(f"splice: {len(failed)} wiring faults, nothing written")

    # Replaced from the end, so that earlier spans stay valid
    for (start, end), text in sorted(spans, reverse=True):
        target = target[:start] + text + target[end:]
    open(out_path, "w").write(target)
    print(f"splice: {len(reroute)} routed, {len(branch)} joined and {len(released)} moved nets "
          f"spliced into {out_path}")


if __name__ == "__main__":
    main()
