import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNIT COLOURS
UNITS = [
    ("u_op_queue", 0x8c564b, "op queues"),
    ("u_issue", 0xd62728, "issue"),
    ("u_rf", 0x9467bd, "register file"),
    ("u_xbar", 0xe377c2, "crossbar"),
    ("u_mac", 0x1f77b4, "MAC pipe"),
    ("u_alu", 0x2ca02c, "ALU and permute"),
    ("u_lsu", 0xff7f0e, "load-store unit"),
    ("u_ret", 0x17becf, "scalar return"),
    ("u_csr", 0xbcbd22, "control registers"),
    ("u_axi", 0x7f7f7f, "AXI slave"),
]
MACRO_COLOUR = 0x404040
OTHER_COLOUR = 0xc8c8c8
SPARE_COLOUR = 0x000000
SPARE = re.compile(r"spare_\d+_(tie|[a-z]+_\d+)$")
SPARE_FRAME = 3                         # pixels, so that a cluster shows at the picture's width
LABELS = {colour: label for _, colour, label in UNITS}
LABELS[SPARE_COLOUR] = "spare cells"
LABELS[MACRO_COLOUR] = "SRAM macros"
LABELS[OTHER_COLOUR] = "other cells"

# LEGEND
# The legend stands east of the die and scales with it. Its sizes are fractions of the die height.
LEGEND_TEXT = 0.035                     # cap height of the labels
LEGEND_PITCH = 1.8                      # row pitch, in cap heights
LEGEND_BOLD = 0.025                     # stroke widening on each side, in cap heights


def colour_of(master, name):
    if master.startswith("fake"):
        return MACRO_COLOUR
    if SPARE.match(name):
        return SPARE_COLOUR
    for prefix, colour, _ in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "/"):
            return colour
    return OTHER_COLOUR


def draw_legend(layout, top, layers, outline, die):
    text_layer = layout.layer(101, 0)
    generator = db.TextGenerator.default_generator()
    glyph_height = generator.text("H", layout.dbu, 1).bbox().height() * layout.dbu
    cap = LEGEND_TEXT * (die[3] - die[1])
    swatch = 1.4 * cap
    left = die[2] + 2 * cap
    order = [colour for _, colour, _ in UNITS] + [SPARE_COLOUR, MACRO_COLOUR, OTHER_COLOUR]
    entries = [colour for colour in order if colour in layers]
    for row, colour in enumerate(entries):
        y = die[3] - swatch - row * LEGEND_PITCH * cap
        box = db.DBox(left, y, left + swatch, y + swatch)
        top.shapes(layers[colour]).insert(box)
        top.shapes(outline).insert(box)

        # KLayout's standard font has thin strokes, so they are widened to stay legible when the picture is shrunk.
        label = generator.text(LABELS[colour], layout.dbu, cap / glyph_height, False, LEGEND_BOLD * cap)
        label.move(db.Vector(round((left + swatch + 0.6 * cap) / layout.dbu), round((y + (swatch - cap) / 2) / layout.dbu)))
        top.shapes(text_layer).insert(label)
    return text_layer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("vpu")
    layers = {}
    die = None
    count = 0
    with open(args.boxes) as boxes:
        for line in boxes:
            fields = line.split()
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
                continue
            if len(fields) != 6:
                sys.exit(f"unparsed line: {line.strip()}")
            x0, y0, x1, y1 = (float(value) for value in fields[:4])
            colour = colour_of(fields[4], fields[5])
            if colour not in layers:
                layers[colour] = layout.layer(len(layers) + 1, 0)
            top.shapes(layers[colour]).insert(db.DBox(x0, y0, x1, y1))
            count += 1
    if die is None or count == 0:
        sys.exit("no die or no placed instance in the box list")
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.DBox(*die))
    text_layer = draw_legend(layout, top, layers, outline, die)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("vpu").cell_index(), index)
    # Spare cells go last, so that they are drawn over the cells around them.
    styles = [(colour, layer, 0) for colour, layer in layers.items() if colour != SPARE_COLOUR]
    styles += [(0x000000, outline, 1), (0x000000, text_layer, 0)]
    if SPARE_COLOUR in layers:
        styles.append((SPARE_COLOUR, layers[SPARE_COLOUR], 0))
    for colour, layer, pattern in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        if colour == SPARE_COLOUR:
            node.width = SPARE_FRAME
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    margin = 0.02 * (die[3] - die[1])
    bounds = top.dbbox().enlarged(margin, margin)
    height = round(args.width * bounds.height() / bounds.width())
    view.save_image_with_options(args.png, args.width, height, 0, 3, 0, bounds, False)
    print(f"{count} instances drawn to {args.png}")


if __name__ == "__main__":
    main()
