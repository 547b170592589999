# ============================================================================
# lane_status_image.py  Picture of the lane status wiring over the outline
# ============================================================================

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Macro sizes in um, by master
MACRO_SIZES = {"RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78),
               "RM_IHPSG13_1P_256x64_c2_bm_bist": (784.48, 118.78)}

# Wires are drawn wider than they are, so that they show at 1200 pixels
DRAWN_WIDTH = 5000

# Layer number, colour, fill of each kind of shape
KINDS = {"outline": (1, 0x808080, False), "macro": (2, 0x4060a0, True),
         "keepout": (3, 0x606060, True), "enable": (10, 0xff4040, True),
         "logic": (11, 0x40e040, True), "spare": (12, 0xffff00, True)}


def main():
    def_path, gates_path, out_path = sys.argv[1:4]
    text = open(def_path).read()
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lane_status")
    layers = {kind: layout.layer(number, 0) for kind, (number, colour, fill) in KINDS.items()}

    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    x0, y0, x1, y1 = map(int, die.groups())
    top.shapes(layers["outline"]).insert(db.Box(x0, y0, x1, y1))
    # The keep-out is the routing blockage on Metal1
    keepout = re.search(r"- LAYER Metal1 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if keepout:
        top.shapes(layers["keepout"]).insert(db.Box(*map(int, keepout.groups())))

    # Macros, with their size turned by the orientation where it matters
    for match in re.finditer(r"^\s*- \S+ (RM_\S+) .*?\( (\d+) (\d+) \) (\S+)", text, re.M):
        width, height = MACRO_SIZES[match.group(1)]
        x, y = int(match.group(2)), int(match.group(3))
        if match.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(layers["macro"]).insert(db.Box(x, y, x + int(width * 1000), y + int(height * 1000)))

    # Spare cells of the gate list
    spares = {line.split()[1] for line in open(gates_path) if line.startswith("spare")}
    for match in re.finditer(r"^\s*- (spare_\S+) \S+ .*?\( (\d+) (\d+) \)", text, re.M):
        if match.group(1) in spares:
            x, y = int(match.group(2)), int(match.group(3))
            top.shapes(layers["spare"]).insert(db.Box(x - 6000, y - 6000, x + 6000, y + 6000))

    # Wires of the new nets, the enable chains apart from the logic
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
    count = 0
    for match in re.finditer(r"^\s*- (lane_status_\S+) .*?;\n", section, re.M | re.S):
        kind = "enable" if match.group(1).startswith("lane_status_enable") else "logic"
        for wire in re.finditer(r"Metal\d \( (\d+) (\d+) \) \( (\S+) (\S+) \)", match.group(0)):
            ax, ay = int(wire.group(1)), int(wire.group(2))
            bx = ax if wire.group(3) == "*" else int(wire.group(3))
            by = ay if wire.group(4) == "*" else int(wire.group(4))
            half = DRAWN_WIDTH // 2
            top.shapes(layers[kind]).insert(db.Box(min(ax, bx) - half, min(ay, by) - half,
                                                   max(ax, bx) + half, max(ay, by) + half))
            count += 1
    if not count:
        sys.exit("image: no lane_status wiring in the DEF")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, (number, colour, fill) in KINDS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(out_path, 1200, int(1200 * (y1 - y0) / (x1 - x0)) + 20)
    print(f"image: {count} wire segments drawn into {out_path}")


if __name__ == "__main__":
    main()
