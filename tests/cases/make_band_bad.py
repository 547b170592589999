#!/usr/bin/env python3
# ============================================================================
# make_band_bad.py  Layout with bottom-band cells in the top band
# ============================================================================

import re
import sys


def main():
    source, target, top_y = sys.argv[1], sys.argv[2], float(sys.argv[3])
    count = int(sys.argv[4]) if len(sys.argv) > 4 else 1000
    with open(source) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    moved = 0

    # Every third of the first logic cells found below 250 um goes up to the
    # top band, a thousand cells unless a count is given
    def lift(match):
        nonlocal moved
        if moved >= 3 * count or not re.match(r"(_\d+_|u_frame_merger|g_lane\\\[\d\\\]\.u_lane\.u_lane_packer)", match.group(1)):
            return match.group(0)
        if float(match.group(4)) / units > 250.0:
            return match.group(0)
        moved += 1
        if moved % 3:
            return match.group(0)
        return f"- {match.group(1)} {match.group(2)} + PLACED ( {match.group(3)} {int(top_y * units)} ) {match.group(5)}"

    text = re.sub(r"- (\S+) (sg13g2_(?!fill)\S+) \+ PLACED \( (-?\d+) (-?\d+) \) (\S+)", lift, text)
    if moved < 3 * count:
        sys.exit(f"only {moved} cells found to move")
    with open(target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
