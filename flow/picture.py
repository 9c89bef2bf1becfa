#!/usr/bin/env python3
"""Picture of a placed DEF: macros, keep-out, placement regions and the cells coloured by unit."""

import argparse
import os
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Units by the cells' name prefix, every level joined by a dot; first match wins
UNITS = [
    ("lanes", r"g_lane\[\d+\]\.u_lane\.", 0x3f7fff),
    ("tile dispatch", r"u_tile_dispatch\.", 0x00d0d0),
    ("fence control", r"u_fence_ctrl\.", 0x30c030),
    ("request generator, crossbar, configuration", r"u_(request_gen|write_xbar|config_regs)\.", 0xb070ff),
    ("scanout read addresses", r"u_scanout\.read_(address|enable)\[", 0xffa0d0),
    ("die ports", r"g_port\[\d+\]\.u_die_port\.", 0xff9020),
    ("scanout", r"u_scanout\.", 0xff40ff),
    ("pixel FIFO and display side", r"u_(pixel_fifo|display_port|pix_reset_sync)\.", 0xffe030),
    ("repair buffers", r"(rebuffer|load_slew|split|wire|remap|hold|clone)\d", 0xffffff),
    ("other cells", r"", 0x909090),
]
MACRO_COLOUR = 0x506050
KEEPOUT_COLOUR = 0xff2020
GAP_COLOUR = 0xff8080
REGION_COLOUR = 0xffffff


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match[1] if match else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    lefs = sorted(Path(args.platform, "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    lefs += sorted(Path(args.platform, "lef").glob("fakeram7_*.lef"))
    sizes = lef_sizes(lefs)
    text = Path(args.def_file).read_text()
    unit = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    layout = db.Layout()
    layout.dbu = 1 / unit
    top = layout.create_cell("placement")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    top.shapes(layer("die")).insert(db.Box(*die))

    # Regions and blockages
    for x0, y0, x1, y1 in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     section(text, "REGIONS")):
        top.shapes(layer("region")).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
    for entry in re.split(r";\s*\n", section(text, "BLOCKAGES")):
        if not re.match(r"\s*-\s+PLACEMENT", entry):
            continue
        key = "gap" if re.search(r"\+\s+SOFT", entry) else None
        for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            box = db.Box(*(int(v) for v in box))
            if key == "gap":
                top.shapes(layer("gap")).insert(box)
            elif abs(box.width() - box.height()) < unit and box.width() > 10 * unit:
                top.shapes(layer("keepout")).insert(box)

    # Components
    counts = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         re.M)
    for name, master, x, y, orient in pattern.findall(section(text, "COMPONENTS")):
        if master not in sizes or master.startswith("TAPCELL"):
            continue
        width, height = (round(v * unit) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        if master.startswith("fakeram"):
            top.shapes(layer("macro")).insert(box)
            continue
        plain = name.replace("\\", "")
        label = next(label for label, prefix, _ in UNITS if re.match(prefix, plain))
        top.shapes(layer(label)).insert(box)
        counts[label] = counts.get(label, 0) + 1

    # Legend under the die
    step = (die[2] - die[0]) // 5
    square = round(5 * unit)
    labelled = [(label, colour) for label, _, colour in UNITS if label in counts]
    for index, (label, colour) in enumerate(labelled):
        x = die[0] + (index % 5) * step
        y = die[1] - round((12 + 14 * (index // 5)) * unit)
        top.shapes(layer(label)).insert(db.Box(x, y, x + square, y + square))
        top.shapes(layer("legend")).insert(db.Text(label, db.Trans(x + round(7 * unit), y + square // 2)))
    legend_bottom = die[1] - round((14 + 14 * ((len(labelled) - 1) // 5)) * unit)

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "4")
    view.set_config("text-color", "#ffffff")
    index = view.show_layout(layout, False)
    colours = {"die": (0x808080, False), "macro": (MACRO_COLOUR, True), "keepout": (KEEPOUT_COLOUR, True),
               "gap": (GAP_COLOUR, False), "region": (REGION_COLOUR, False), "legend": (0xffffff, False)}
    colours.update({label: (colour, True) for label, _, colour in UNITS})
    view.clear_layers()
    for key in ["die", "macro", "gap", "keepout"] + [label for label, _, _ in UNITS] + ["region", "legend"]:
        if key not in layers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[key]).layer}/0@{index + 1}"
        node.source_cellview = index
        colour, filled = colours[key]
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0 if filled else 1
        node.width = 1 if filled else 2
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = round(4 * unit)
    view.zoom_box(db.DBox(db.Box(die[0] - margin, legend_bottom - margin, die[2] + margin, die[3] + margin)) * layout.dbu)
    height = round(args.width * (die[3] - legend_bottom + 2 * margin) / (die[2] - die[0] + 2 * margin))
    view.save_image(args.image, args.width, height)
    for label, _, _ in UNITS:
        if label in counts:
            print(f"{label}: {counts[label]} cells")


if __name__ == "__main__":
    main()
