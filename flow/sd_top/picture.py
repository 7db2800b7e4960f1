# ----------------------------------------------------------------------
# picture.py    Placement picture of the top
# ----------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "die":                  (0x000000, 0xffffff, 0),
    "region":               (0xff8000, 0xffe0c0, 0),
    "tile":                 (0x404040, 0xd8d8d8, 0),
    "sram":                 (0x004080, 0x80b0e0, 0),
    "tap":                  (0xa0a0a0, 0xa0a0a0, 0),
    "pin":                  (0xc00000, 0xc00000, 0),
}
MODULE_COLOURS = [0x1f77b4, 0xd62728, 0x2ca02c, 0x9467bd, 0x8c564b,
                  0xe377c2, 0x17becf, 0xbcbd22, 0xff7f0e, 0x7f7f7f]


def main(boxes_path, png_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sd_top")
    layers = {}
    order = []
    with open(boxes_path) as boxes:
        for line in boxes:
            kind, *corners = line.split()
            if kind not in layers:
                number = len(layers) + 1
                layers[kind] = (layout.layer(number, 0, kind), number)
                order.append(kind)
            x1, y1, x2, y2 = (int(value) for value in corners)
            top.shapes(layers[kind][0]).insert(db.Box(x1, y1, x2, y2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("sd_top").cell_index(), index)

    modules = sorted(kind for kind in order if kind.startswith("cell:"))
    drawing = ["die", "region", "tile", "sram", "tap"] + modules + ["pin"]
    for kind in drawing:
        if kind not in layers:
            continue
        properties = lay.LayerProperties()
        properties.source = f"{layers[kind][1]}/0@{index + 1}"
        if kind.startswith("cell:"):
            colour = MODULE_COLOURS[modules.index(kind) % len(MODULE_COLOURS)]
            frame, fill, pattern = colour, colour, 0
        else:
            frame, fill, pattern = COLOURS[kind]
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
        properties.name = kind
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 2000, 1100)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
