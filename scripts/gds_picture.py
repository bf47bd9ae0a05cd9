"""Picture of a window of a GDS: M4 filled blue, V4 red, M5 outlined green, on white.

Usage: $PYTHON_EXE scripts/gds_picture.py GDS OUT.png X0 Y0 X1 Y1 (um)

It made runs/ltm_slice_supply_pads.png from the slice's GDS before and after the memory supply pads, each at
(169, 59.5) to (175, 63.5) um, the two pictures then joined by ImageMagick:
  convert before.png after.png -bordercolor gray -border 1 +append -colors 16 PNG8:runs/ltm_slice_supply_pads.png
"""
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer: (colour, dither pattern: 0 solid, 1 outline)
LAYERS = {40: (0x3060FF, 0), 45: (0xFF3030, 0), 50: (0x30C030, 1)}


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    gds, out = sys.argv[1], sys.argv[2]
    x0, y0, x1, y1 = map(float, sys.argv[3:7])
    view = lay.LayoutView()
    view.load_layout(gds, 0)
    view.max_hier()
    view.clear_layers()
    for number, (colour, dither) in LAYERS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(out, 640, 400)


if __name__ == "__main__":
    main()
