"""Draw a placed database's instance boxes, coloured by unit, as a PNG.

Usage: $PYTHON_EXE scripts/layout_picture.py BOXES PNG [PIXELS]
"""
import sys

import klayout.db as kdb
import klayout.lay as klay

COLOURS = {
    "die": 0xe8e8e8, "core": 0xffffff, "pad": 0x9a9a9a, "macro": 0x3b5b92,
    "lane": 0xd62728, "search": 0xff9896, "track": 0x2ca02c, "nco": 0x98df8a,
    "sequencer": 0x9467bd, "spi": 0xc5b0d5, "mbist": 0x8c564b,
    "frontend": 0xe377c2, "ring": 0xbcbd22, "other": 0xc7c7c7,
}


def main():
    boxes, png = sys.argv[1], sys.argv[2]
    pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rdm_chip")
    layers = {}
    for number, kind in enumerate(COLOURS):
        layers[kind] = layout.layer(number + 1, 0, kind)

    with open(boxes) as handle:
        for line in handle:
            kind, *coords = line.split()
            x0, y0, x1, y1 = (float(value) for value in coords)
            top.shapes(layers[kind]).insert(kdb.DBox(x0, y0, x1, y1))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for kind in COLOURS:
        props = klay.LayerPropertiesNode()
        props.source = f"{list(COLOURS).index(kind) + 1}/0@1"
        props.fill_color = COLOURS[kind]
        props.frame_color = COLOURS[kind] if kind not in ("die", "core") else 0x606060
        props.dither_pattern = 0
        props.name = kind
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, pixels, pixels)


if __name__ == "__main__":
    main()
