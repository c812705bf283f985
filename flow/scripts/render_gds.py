#!/usr/bin/env python3
# ---------------------------------------------------------------------
# render_gds.py
# Draws the routing layers of a GDS as a PNG
# ---------------------------------------------------------------------

import sys

import klayout.lay as lay

# drawing layers of M2 to M7 and the cell boundary
SHOWN = {"20/0", "30/0", "40/0", "50/0", "60/0", "70/0", "100/0"}


def main():
    gds, layer_file, png, width, height = sys.argv[1:6]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.load_layout(gds, True)
    view.load_layer_props(layer_file)

    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = properties.source.split("@")[0] in SHOWN
        view.set_layer_properties(layer, properties)
        layer.next()

    view.max_hier()
    view.zoom_fit()
    view.save_image(png, int(width), int(height))


if __name__ == "__main__":
    main()
