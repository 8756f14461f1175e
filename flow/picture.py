"""Draws a placed database as a PNG, with each unit's cells in its own colour."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# UNIT COLOURS
UNITS = [
    ("u_op_queue", 0x8c564b),
    ("u_issue", 0xd62728),
    ("u_rf", 0x9467bd),
    ("u_xbar", 0xe377c2),
    ("u_mac", 0x1f77b4),
    ("u_alu", 0x2ca02c),
    ("u_lsu", 0xff7f0e),
    ("u_ret", 0x17becf),
    ("u_csr", 0xbcbd22),
    ("u_axi", 0x7f7f7f),
]
MACRO_COLOUR = 0x404040
OTHER_COLOUR = 0xc8c8c8


def colour_of(master, name):
    if master.startswith("fake"):
        return MACRO_COLOUR
    for prefix, colour in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "/"):
            return colour
    return OTHER_COLOUR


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

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("vpu").cell_index(), index)
    for colour, layer in list(layers.items()) + [(0x000000, outline)]:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if layer != outline else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)
    print(f"{count} instances drawn to {args.png}")


if __name__ == "__main__":
    main()
