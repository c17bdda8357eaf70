"""Draw a GDS's routing layers, top metals and seal ring as a PNG.

Usage: $PYTHON_EXE scripts/gds_picture.py GDS PNG [PIXELS]
"""
import sys

import klayout.lay as klay

# Drawn layers only, fill (datatype 22) left out so that the wiring shows
LAYERS = [
    ("Metal2", "10/0", 0x4f81bd),
    ("Metal3", "30/0", 0x9bbb59),
    ("Metal4", "50/0", 0xf79646),
    ("Metal5", "67/0", 0x8064a2),
    ("TopMetal1", "126/0", 0xc0504d),
    ("TopMetal2", "134/0", 0x7f7f7f),
    ("EdgeSeal", "39/0", 0x000000),
]


def main():
    gds, png = sys.argv[1], sys.argv[2]
    pixels = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(gds, False)
    view.clear_layers()
    for name, source, colour in LAYERS:
        props = klay.LayerPropertiesNode()
        props.source = source
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if name.startswith("Top") else 0
        props.transparent = True
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, pixels, pixels)


if __name__ == "__main__":
    main()
