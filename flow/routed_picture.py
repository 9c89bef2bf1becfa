#!/usr/bin/env python3
"""Picture of the routed block from its GDS, the kit's layer colours, M2 to M7 only."""

import argparse

import klayout.db as db
import klayout.lay as lay

# Names in the kit's properties read "GDS-layer / datatype  NAME purpose"
SHOWN = {"M2", "M3", "M4", "M5", "M6", "M7"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp) of the kit")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, 0)
    view.load_layer_props(args.layers)
    view.max_hier()
    # Only the routing layers of signals, so that the wires show over the cells
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current()
        words = props.name.split() if props.name else []
        props.visible = len(words) >= 5 and words[3] in SHOWN and words[4] == "drawing"
        view.set_layer_properties(iterator, props)
        iterator.next()
    view.zoom_fit()
    box = view.cellview(0).cell.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
