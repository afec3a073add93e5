#!/usr/bin/env python3
"""Layout picture of a GDS, drawn by KLayout with the kit's layer colours."""

import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: render_gds.py LAYOUT.gds LAYERS.lyp PICTURE.png")
    gds, layers, picture = sys.argv[1:]

    # Draw every level of the layout, without labels
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, 0)
    view.load_layer_props(layers)
    view.max_hier()
    view.zoom_fit()

    view.save_image(picture, 900, 900)
    print(f"render_gds: wrote {picture}")


if __name__ == "__main__":
    main()
