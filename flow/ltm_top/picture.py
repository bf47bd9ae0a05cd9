#!/usr/bin/env python3
"""Draw the placed top from picture.tcl's outlines: slices grey, each unit in its own colour."""

import argparse

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "slice": 0xb0b0b0,
    "station0": 0x1f77b4,
    "station1": 0x17becf,
    "station2": 0x2ca02c,
    "station3": 0x9467bd,
    "u_packer": 0xff7f0e,
    "u_reg_port": 0xd62728,
    "u_time_dist": 0x8c564b,
    "u_top_regs": 0xe377c2,
    "other": 0x404040,
    "pin": 0x000000,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ltm_top")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die"] + list(COLOURS))}
    die = None
    with open(arguments.boxes) as boxes:
        for line in boxes:
            kind, *numbers = line.split()
            box = db.Box(*map(int, numbers))
            if kind == "die":
                die = box
            top.shapes(layers[kind]).insert(box)
    if die is None:
        raise SystemExit(f"{arguments.boxes}: no die outline")

    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("ltm_top").cell_index(), index)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        if name == "die":
            properties.frame_color = 0x000000
            properties.dither_pattern = 1
        else:
            colour = COLOURS[name]
            properties.frame_color = colour
            properties.fill_color = colour
            properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die.left * 0.001 - 2, die.bottom * 0.001 - 2, die.right * 0.001 + 2, die.top * 0.001 + 2))
    height = round(arguments.width * (die.height() + 4000) / (die.width() + 4000))
    view.save_image(arguments.png, arguments.width, height)


if __name__ == "__main__":
    main()
