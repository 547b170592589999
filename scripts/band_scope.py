#!/usr/bin/env python3
# ============================================================================
# band_scope.py  Cell area by unit and band, and macro-row crossings
# ============================================================================

import argparse
import collections
import re
import sys

UNIT_PATTERNS = [
    (re.compile(r"g_lane\[(\d)\]\.u_lane\.u_col_merge\."), "col_merge"),
    (re.compile(r"g_lane\[(\d)\]\.u_lane\.u_event_buffer\.read_"), "read_register"),
    (re.compile(r"g_lane\[(\d)\]\.u_lane\.u_event_buffer\."), "event_buffer"),
    (re.compile(r"g_lane\[(\d)\]\.u_lane\.u_hit_encoder\.stage_"), "encoder_stage1"),
    (re.compile(r"g_lane\[(\d)\]\.u_lane\.u_hit_encoder\."), "encoder_stage2"),
    (re.compile(r"g_lane\[(\d)\]\.u_lane\.u_lane_packer\."), "lane_packer"),
    (re.compile(r"g_lane\[(\d)\]\.u_lane\.(code_|tot_bits|hit_count)"), "encoder_stage2"),
    (re.compile(r"g_lane\[(\d)\]\.u_lane\.(read_|item_)"), "event_buffer"),
    (re.compile(r"g_lane\[(\d)\]\.u_lane\."), "lane_control"),
    (re.compile(r"u_readout_ctrl\."), "readout_ctrl"),
    (re.compile(r"u_frame_merger\."), "frame_merger"),
    (re.compile(r"u_frame_fifo\."), "frame_fifo"),
    (re.compile(r"u_axi_regs\."), "axi_regs"),
]

SKIP_MASTERS = re.compile(r"sg13g2_(fill|decap|antenna)")
SPECIAL_NETS = {"VDD", "VSS"}
ROUTE_LAYERS = {"Metal2", "Metal4"}


def unit_of(name):
    name = name.replace("\\", "")
    for pattern, unit in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            lane = match.group(1) if pattern.groups and match.group(1) and match.group(1).isdigit() else None
            return f"lane{lane}.{unit}" if lane is not None else unit
    return None


# ----------------------------------------------------------------------------
# LEF: sizes, pin directions, macro pin centres
# ----------------------------------------------------------------------------

def read_lefs(paths):
    sizes, outputs, pin_centres = {}, collections.defaultdict(set), collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        direction = None
        rects = []
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, direction, rects = words[1], None, []
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "RECT" and len(rects) < 1:
                    rects.append([float(value) for value in words[1:5]])
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if direction == "OUTPUT":
                        outputs[macro].add(pin)
                    if rects:
                        x0, y0, x1, y1 = rects[0]
                        pin_centres[macro][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        sys.exit("FAIL no macro sizes read from the LEF files")
    return sizes, outputs, pin_centres


# ----------------------------------------------------------------------------
# DEF: rows, components, nets with their routed wires
# ----------------------------------------------------------------------------

def read_def(path, sizes):
    units = 1000.0
    rows = []
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        text = stream.read()
    statements = text.split(";")
    for statement in statements:
        words = statement.split()
        while len(words) > 2 and words[0] == "END":
            section = None
            words = words[2:]
        if not words:
            continue
        head = words[0]
        if head == "UNITS":
            units = float(words[3])
        elif head == "ROW":
            site_x, site_y = float(words[3]) / units, float(words[4]) / units
            count = int(words[7])
            step = float(words[11]) / units
            rows.append((site_x, site_y, site_x + count * step))
        elif head in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = head
        elif head == "END":
            section = None
        elif head == "-" and section == "COMPONENTS":
            name, master = words[1].replace("\\", ""), words[2]
            if "(" not in words:
                components[name] = (master, None, None, None)
                continue
            where = words.index("(")
            x, y = float(words[where + 1]) / units, float(words[where + 2]) / units
            orient = words[where + 4]
            components[name] = (master, x, y, orient)
        elif head == "-" and section == "NETS":
            name = words[1].replace("\\", "")
            pins = []
            wires = []
            index = 2
            layer = None
            last = None
            while index < len(words):
                word = words[index]
                if word == "(" and layer is None and index + 3 < len(words) and words[index + 3] == ")":
                    inst, pin = words[index + 1].replace("\\", ""), words[index + 2]
                    pins.append((inst, pin))
                    index += 4
                    continue
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = words[index + 1]
                    last = None
                    index += 2
                    continue
                if word == "(" and layer is not None:
                    x = words[index + 1]
                    y = words[index + 2]
                    close = words.index(")", index)
                    px = float(x) / units if x != "*" else last[0]
                    py = float(y) / units if y != "*" else last[1]
                    if last is not None and layer in ROUTE_LAYERS and px == last[0] and py != last[1]:
                        wires.append((layer, px, min(py, last[1]), max(py, last[1])))
                    last = (px, py)
                    index = close + 1
                    continue
                index += 1
            nets[name] = (pins, wires)
    return rows, components, nets


def pin_location(inst, pin, components, sizes, pin_centres):
    if inst == "PIN":
        return None
    master, x, y, orient = components[inst]
    width, height = sizes.get(master, (0.0, 0.0))
    centre = pin_centres.get(master, {}).get(pin)
    if centre is None or not master.startswith("RM_"):
        return (x + width / 2, y + height / 2)
    px, py = centre
    if orient in ("FS", "MX"):
        py = height - py
    elif orient in ("S", "R180"):
        px, py = width - px, height - py
    elif orient in ("FN", "MY"):
        px = width - px
    return (x + px, y + py)


# ----------------------------------------------------------------------------
# Units of the flat cells
# ----------------------------------------------------------------------------

def label_cells(components, nets, outputs):
    labels = {}
    for name in components:
        unit = unit_of(name)
        if unit:
            labels[name] = unit
    drivers = {}
    loads = collections.defaultdict(list)
    for net, (pins, _) in nets.items():
        driver = None
        for inst, pin in pins:
            if inst == "PIN" or inst not in components:
                continue
            if pin in outputs.get(components[inst][0], ()):
                driver = inst
            else:
                loads[net].append(inst)
        drivers[net] = driver
        unit = unit_of(net)
        if driver and unit and driver not in labels:
            labels[driver] = unit
    cell_outputs = collections.defaultdict(list)
    cell_inputs = collections.defaultdict(list)
    for net, driver in drivers.items():
        if driver:
            cell_outputs[driver].append(net)
        for inst in loads[net]:
            cell_inputs[inst].append(net)

    # Combinational cells take the unit of the cells that they feed, then of
    # the cells that feed them; nets of high fanout (clock, reset, scan
    # enable) say nothing. The first encoder stage is the cut between the
    # middle channel and the band below row B, so the logic that its
    # registers drive (code choice, field join) waits for the unit that it
    # feeds.
    for _ in range(60):
        changed = 0
        for name in components:
            if name in labels or SKIP_MASTERS.match(components[name][0]):
                continue
            votes = collections.Counter()
            for net in cell_outputs[name]:
                if len(loads[net]) > 16:
                    continue
                for inst in loads[net]:
                    if inst in labels:
                        votes[labels[inst]] += 1
            if not votes:
                for net in cell_inputs[name]:
                    if len(loads[net]) > 16:
                        continue
                    driver = drivers[net]
                    if driver in labels and not labels[driver].endswith("encoder_stage1"):
                        votes[labels[driver]] += 1
            if votes:
                labels[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return labels, drivers, loads


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--channel-limit", type=int, default=0,
                        help="fail when a vertical channel carries more signals")
    parser.add_argument("--band-limit", type=float, default=0.0,
                        help="fail when a band of --limit-bands is denser, in percent")
    parser.add_argument("--limit-bands", default="top,middle",
                        help="bands that --band-limit holds, by name")
    parser.add_argument("--groups", help="write the band of each unit's cells to this file and stop")
    arguments = parser.parse_args()

    sizes, outputs, pin_centres = read_lefs(arguments.lefs)
    rows, components, nets = read_def(arguments.def_file, sizes)
    if not components or not nets or not rows:
        sys.exit("FAIL the layout holds no rows, components or nets")

    # Band of each cell for the placer's regions: the column merges in the
    # top band; the write side, lane control, read registers and first
    # encoder stage in the middle channel; the rest of the encoder, the
    # packers and the shared units below row B
    if arguments.groups:
        labels, _, _ = label_cells(components, nets, outputs)
        top_units = {"col_merge"}
        middle_units = {"event_buffer", "read_register", "encoder_stage1", "lane_control"}
        counts = collections.Counter()
        with open(arguments.groups, "w") as out:
            out.write("# Band of each cell, written by scripts/band_scope.py\n")
            for name in sorted(components):
                master = components[name][0]
                if master.startswith("RM_") or SKIP_MASTERS.match(master):
                    continue
                unit = re.sub(r"^lane\d\.", "", labels.get(name, "other"))
                band = "top" if unit in top_units else "middle" if unit in middle_units else "lower"
                counts[band] += 1
                out.write(f"{band} {name}\n")
        print(f"band groups: {counts['top']} cells in the top band, {counts['middle']} in the middle "
              f"channel, {counts['lower']} below row B")
        if not all(counts[band] for band in ("top", "middle", "lower")):
            sys.exit("FAIL a band group is empty")
        sys.exit(0)
    routed = any(wires for _, wires in nets.values())

    macros = {name: value for name, value in components.items() if value[0].startswith("RM_")}
    if len(macros) != 8:
        sys.exit(f"FAIL expected 8 SRAMs, found {len(macros)}")

    # Row A faces its pins down (N), row B up (FS); row B macros clear of the
    # keep-out may stand lower than the one over it
    row_boxes = {"A": [], "B": []}
    for master, x, y, orient in macros.values():
        width, height = sizes[master]
        row_boxes["A" if orient in ("N", "R0") else "B"].append((x, x + width, y, y + height))
    if len(row_boxes["A"]) != 4 or len(row_boxes["B"]) != 4:
        sys.exit("FAIL expected four macros in each row")
    for row in row_boxes:
        row_boxes[row].sort()

    def row_span_at(row, x):
        boxes = row_boxes[row]
        for x0, x1, y0, y1 in boxes:
            if x0 <= x < x1:
                return (y0, y1)
        for left, right in zip(boxes, boxes[1:]):
            if left[1] <= x < right[0]:
                return (min(left[2], right[2]), max(left[3], right[3]))
        nearest = min(boxes, key=lambda box: min(abs(x - box[0]), abs(x - box[1])))
        return (nearest[2], nearest[3])

    def row_mid(row, x):
        low, high = row_span_at(row, x)
        return (low + high) / 2

    edges = [(box[0], box[1]) for box in row_boxes["A"]]
    channels = [(edges[index][1], edges[index + 1][0]) for index in range(len(edges) - 1)
                if edges[index + 1][0] - edges[index][1] > 1.0]
    channel_names = ["left", "centre", "right"][:len(channels)]

    def band_of(x, y):
        for row in ("A", "B"):
            low, high = row_span_at(row, x)
            if low <= y < high:
                return f"row_{row.lower()}_channel"
        if y >= row_span_at("A", x)[1]:
            return "top"
        if y >= row_span_at("B", x)[1]:
            return "middle"
        return "bottom"

    band_names = ["top", "row_a_channel", "middle", "row_b_channel", "bottom"]
    row_height = 3.78
    capacity = collections.Counter()
    for x0, y0, x1 in rows:
        capacity[band_of(x0, y0 + row_height / 2)] += (x1 - x0) * row_height

    labels, drivers, loads = label_cells(components, nets, outputs)
    area = collections.defaultdict(collections.Counter)
    unlabelled = 0.0
    for name, (master, x, y, orient) in components.items():
        if master.startswith("RM_") or SKIP_MASTERS.match(master) or x is None:
            continue
        width, height = sizes[master]
        unit = labels.get(name, "other")
        if unit == "other":
            unlabelled += width * height
        area[unit][band_of(x + width / 2, y + height / 2)] += width * height

    print(f"layout {arguments.def_file}")
    for row in ("A", "B"):
        print(f"row {row} " + ", ".join(f"{x0:.2f}-{x1:.2f} x {y0:.2f}-{y1:.2f}" for x0, x1, y0, y1 in row_boxes[row]))
    print("channels " + ", ".join(f"{name} {x0:.2f}-{x1:.2f}" for name, (x0, x1) in zip(channel_names, channels)))
    print()
    print("Cell area by unit and band (um2); lanes summed")
    header = f"{'unit':<18}" + "".join(f"{band:>15}" for band in band_names) + f"{'total':>11}"
    print(header)
    merged = collections.defaultdict(collections.Counter)
    for unit, counter in area.items():
        merged[re.sub(r"^lane\d\.", "", unit)].update(counter)
    totals = collections.Counter()
    for unit in sorted(merged):
        counter = merged[unit]
        totals.update(counter)
        print(f"{unit:<18}" + "".join(f"{counter[band]:>15.0f}" for band in band_names)
              + f"{sum(counter.values()):>11.0f}")
    print(f"{'all cells':<18}" + "".join(f"{totals[band]:>15.0f}" for band in band_names)
          + f"{sum(totals.values()):>11.0f}")
    print(f"{'row area':<18}" + "".join(f"{capacity[band]:>15.0f}" for band in band_names)
          + f"{sum(capacity.values()):>11.0f}")
    print(f"{'density %':<18}" + "".join(
        f"{100 * totals[band] / capacity[band] if capacity[band] else 0:>15.1f}" for band in band_names))
    above_b = sum(totals[band] for band in ("top", "row_a_channel", "middle"))
    print(f"cell area above row B {above_b:.0f} um2; by no unit {unlabelled:.0f} um2")

    # Crossings of each row: a net crosses when it has pins on both sides of
    # the row's centre line. Placed layouts give each crossing net the
    # channel nearest to its pins on both sides, routed ones the channel of
    # its vertical wires.
    print()
    print(f"Signals across each row by channel ({'routed wires' if routed else 'nearest channel to the pins'})")
    crossing = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(collections.Counter)
    for net, (pins, wires) in nets.items():
        if net in SPECIAL_NETS:
            continue
        points = [pin_location(inst, pin, components, sizes, pin_centres) for inst, pin in pins
                  if inst != "PIN" and inst in components]
        points = [point for point in points if point]
        if len(points) < 2:
            continue
        driver = drivers.get(net)
        unit = labels.get(driver, unit_of(net) or "other") if driver else (unit_of(net) or "other")
        for row in ("A", "B"):
            above = [point for point in points if point[1] > row_mid(row, point[0])]
            below = [point for point in points if point[1] <= row_mid(row, point[0])]
            if not above or not below:
                continue
            used = set()
            if routed:
                for layer, x, y0, y1 in wires:
                    if y0 <= row_mid(row, x) <= y1:
                        for name, (x0, x1) in zip(channel_names, channels):
                            if x0 - 1.0 <= x <= x1 + 1.0:
                                used.add(name)
            if not used:
                xa = sum(point[0] for point in above) / len(above)
                xb = sum(point[0] for point in below) / len(below)
                costs = [(abs(xa - (x0 + x1) / 2) + abs(xb - (x0 + x1) / 2), name)
                         for name, (x0, x1) in zip(channel_names, channels)]
                used.add(min(costs)[1])
            for name in used:
                crossing[row][name] += 1
                groups[(row, name)][unit] += 1
    worst = 0
    for row in ("A", "B"):
        print(f"row {row}: " + ", ".join(f"{name} {crossing[row][name]}" for name in channel_names))
        for name in channel_names:
            worst = max(worst, crossing[row][name])
            top = ", ".join(f"{unit} {count}" for unit, count in groups[(row, name)].most_common(8))
            print(f"  {name:<7} {top}")
    print(f"widest channel {worst} signals")

    failed = False
    if arguments.channel_limit and worst > arguments.channel_limit:
        print(f"FAIL a channel carries {worst} signals, over {arguments.channel_limit}")
        failed = True
    if arguments.band_limit:
        limited = arguments.limit_bands.split(",")
        for band in limited:
            if band not in band_names:
                sys.exit(f"FAIL no band named {band}")
        for band in limited:
            density = 100 * totals[band] / capacity[band] if capacity[band] else 100.0
            if density > arguments.band_limit:
                print(f"FAIL band {band} is {density:.1f}% dense, over {arguments.band_limit}%")
                failed = True
    print("BAND SCOPE FAIL" if failed else "BAND SCOPE PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
