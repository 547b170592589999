# ============================================================================
# compare_clock_wires.py  Clock nets of two DEF files, wire by wire
# ============================================================================

import re
import sys


def nets(path):
    """Every net of the NETS section: name to (clock, wires)."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"compare: no NETS section in {path}")
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (.*?);\n", section.group(1), re.M | re.S):
        name, body = match.groups()
        clock = re.search(r"\+ USE CLOCK\b", body) is not None
        routing = body.partition("+ ROUTED")[2]
        routing = re.split(r"\n\s*\+ (?!ROUTED)", routing)[0]
        wires = [" ".join(wire.split()) for wire in re.split(r"\bNEW\b", routing) if wire.strip()]
        found[name] = (clock, wires)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_clock_wires.py START_DEF END_DEF")
    start = nets(sys.argv[1])
    end = nets(sys.argv[2])

    clock_nets = sorted(name for name, (clock, wires) in start.items() if clock)
    clock_nets += sorted(name for name, (clock, wires) in end.items() if clock and name not in start)
    if not clock_nets:
        sys.exit("compare: the start layout has no clock net")

    faults = []
    wires_compared = 0
    for name in clock_nets:
        if name not in start or name not in end:
            faults.append(f"{name} is in one layout only")
            continue
        before = start[name][1]
        after = end[name][1]
        if not before:
            faults.append(f"{name} has no routing in the start layout")
            continue
        wires_compared += len(before)
        removed = sorted(set(before) - set(after))
        added = sorted(set(after) - set(before))
        if removed or added or len(before) != len(after):
            faults.append(f"{name}: {len(removed)} wires removed, {len(added)} added"
                          + (f", first removed: {removed[0][:90]}" if removed else "")
                          + (f", first added: {added[0][:90]}" if added else ""))

    print(f"clock nets {len(clock_nets)}, wires compared {wires_compared}")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"COMPARE CLOCK WIRES: FAIL ({len(faults)} faults)")
        sys.exit(1)
    print("COMPARE CLOCK WIRES: PASS")


if __name__ == "__main__":
    main()
