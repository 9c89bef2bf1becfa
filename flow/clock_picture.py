#!/usr/bin/env python3
"""Picture of the clock trees of a routed DEF over its floorplan: wires, buffers and macros."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

CLOCKS = ("core_clk", "pix_clk")
BUFFERS = ("clkbuf_", "clock_trunk_", "clock_mouth_")
TRUNK_BUFFERS = ("clock_trunk_", "clock_mouth_")
CLOCK_PINS = {"CLK", "clk"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# Colours by clock: non-leaf, leaf, buffers
COLOURS = {
    "core_clk": (0x1f4fc8, 0xa9bde8, 0x0a2a80),
    "pix_clk": (0xd0400a, 0xf2c2a4, 0x802000),
}
TRUNK_BUFFER_COLOUR = 0x10a040
MACRO_COLOUR = 0x9aa09a
MACRO_FILL = 0xe6e9e6
DIE_COLOUR = 0x404040
TEXT_COLOUR = 0x202020
BACKGROUND = 0xffffff


def fail(message):
    print(f"clock_picture: {message}", file=sys.stderr)
    sys.exit(1)


def blend(colour, other, share):
    channels = [round((colour >> shift & 0xff) * (1 - share) + (other >> shift & 0xff) * share) for shift in (16, 8, 0)]
    return channels[0] << 16 | channels[1] << 8 | channels[2]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def statements(lines):
    """Lines of each '- name ... ;' statement of a DEF section, up to its END."""
    lines_of_statement = []
    for line in lines:
        if not lines_of_statement:
            if line.startswith("END"):
                return
            if not line.lstrip().startswith("-"):
                continue
        lines_of_statement.append(line)
        if line.rstrip().endswith(";"):
            yield lines_of_statement
            lines_of_statement = []


def connections(lines):
    header = []
    for line in lines:
        word = line.lstrip()
        if word.startswith("+") or word.startswith("NEW"):
            break
        header.append(line)
    text = " ".join(header).split(" + ")[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)


def segments(lines):
    """Straight wire pieces of a net's routing, as (x0, y0, x1, y1)."""
    tokens = " ".join(lines).split()
    pieces = []
    routing = False
    point = None
    jump = False
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "+":
            routing = i + 1 < len(tokens) and tokens[i + 1] in ROUTE_STARTS
            point = None
        elif token == "NEW":
            point = None
        elif token == "RECT":
            i = tokens.index(")", i)
        elif token == "VIRTUAL":
            jump = True
        elif token == "(" and routing:
            end = tokens.index(")", i)
            x, y = tokens[i + 1], tokens[i + 2]
            x = point[0] if x == "*" else int(x)
            y = point[1] if y == "*" else int(y)
            if point is not None and (x, y) != point and not jump:
                pieces.append((*point, x, y))
            point = (x, y)
            jump = False
            i = end
        i += 1
    return pieces


def read_def(path, macro_names):
    unit = 1000
    die = None
    ports = {}
    macros = []
    placements = {}
    nets = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                unit = int(words[3])
            elif words[0] == "DIEAREA":
                die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] == "PINS":
                for lines_of_pin in statements(lines):
                    name = lines_of_pin[0].split()[1]
                    match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(lines_of_pin))
                    if name in CLOCKS and match:
                        ports[name] = (int(match[1]), int(match[2]))
            elif words[0] == "COMPONENTS":
                for lines_of_component in statements(lines):
                    words = lines_of_component[0].split()
                    name, master = words[1], words[2]
                    if not (name.startswith(BUFFERS) or master in macro_names):
                        continue
                    text = " ".join(lines_of_component)
                    match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                    if not match:
                        continue
                    x, y, orient = int(match[1]), int(match[2]), match[3]
                    if master in macro_names:
                        macros.append((master, x, y, orient))
                    else:
                        placements[name] = (x, y)
            elif words[0] == "NETS":
                # Keep only the nets that touch a clock port or a clock buffer; the rest is most of the file
                for lines_of_net in statements(lines):
                    pins = connections(lines_of_net)
                    if any((inst == "PIN" and pin in CLOCKS) or inst.startswith(BUFFERS) for inst, pin in pins):
                        nets[lines_of_net[0].split()[1]] = (pins, lines_of_net)
                break
    return unit, die, ports, macros, placements, nets


def trace(nets):
    """Clock, class and depth from the port of every net reached from a clock port through the buffers."""
    driven = {}
    for name, (pins, _) in nets.items():
        for inst, pin in pins:
            if inst.startswith(BUFFERS) and pin == "Y":
                driven[inst] = name
    classes = {}
    buffers = {}
    for clock in CLOCKS:
        level = [name for name, (pins, _) in nets.items() if ("PIN", clock) in pins]
        depth = 0
        while level:
            following = []
            for name in level:
                if name in classes:
                    continue
                pins = nets[name][0]
                leaf = any(inst != "PIN" and pin in CLOCK_PINS for inst, pin in pins)
                classes[name] = (clock, "leaf" if leaf else "non-leaf", depth)
                for inst, pin in pins:
                    if inst.startswith(BUFFERS) and pin == "A" and inst in driven:
                        buffers[inst] = (clock, driven[inst])
                        following.append(driven[inst])
            level = following
            depth += 1
    return classes, buffers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("lefs", nargs="*", help="LEF files of the macros")
    parser.add_argument("--lefs", dest="more_lefs", nargs="+", default=[])
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    lefs = args.lefs + args.more_lefs
    for path in [args.def_file] + lefs:
        if not Path(path).is_file():
            fail(f"no such file: {path}")
    sizes = lef_sizes(lefs)
    unit, die, ports, macros, placements, nets = read_def(args.def_file, set(sizes))
    if die is None:
        fail(f"no DIEAREA in {args.def_file}")
    classes, buffers = trace(nets)
    if not classes:
        fail(f"no net of {' or '.join(CLOCKS)} in {args.def_file}")

    layout = db.Layout()
    layout.dbu = 1 / unit
    top = layout.create_cell("clock_tree")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[key])

    pixel = die.width() / args.width
    layer("die").insert(die)

    # Macros
    for master, x, y, orient in macros:
        width, height = (round(v * unit) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        layer("macro").insert(db.Box(x, y, x + width, y + height))

    # Wires
    counts = {}
    lengths = {}
    shades = {}
    deepest = max(depth for _, kind, depth in classes.values() if kind == "non-leaf")
    for name, (clock, kind, depth) in classes.items():
        counts[kind] = counts.get(kind, 0) + 1
        # Trunk wide and dark, branches narrower and lighter level by level
        if kind == "leaf":
            width = round(1.2 * pixel)
            shapes = layer((clock, "leaf"))
        else:
            share = depth / max(deepest, 1)
            width = round((1.5 + 3.5 * (1 - share)) * pixel)
            shapes = layer((clock, "non-leaf", depth))
            shades[(clock, "non-leaf", depth)] = blend(COLOURS[clock][0], COLOURS[clock][1], 0.55 * share)
        for x0, y0, x1, y1 in segments(nets[name][1]):
            lengths[kind] = lengths.get(kind, 0) + (abs(x1 - x0) + abs(y1 - y0)) / unit
            shapes.insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], width, width // 2, width // 2))

    # Buffers
    trunk_count = 0
    for name, (clock, output) in buffers.items():
        if name not in placements:
            continue
        x, y = placements[name]
        key = "trunk buffer" if name.startswith(TRUNK_BUFFERS) else (clock, "buffer")
        trunk_count += key == "trunk buffer"
        half = round((1.2 if classes[output][1] == "leaf" else 3) * pixel)
        layer(key).insert(db.Box(x - half, y - half, x + half, y + half))

    # Legend under the die
    entries = [(("core_clk", "non-leaf", 0), "core_clk trunk and branches"), (("core_clk", "leaf"), "core_clk leaves"),
               (("core_clk", "buffer"), "core_clk buffers"), (("pix_clk", "non-leaf", 0), "pix_clk trunk and branches"),
               (("pix_clk", "leaf"), "pix_clk leaves"), (("pix_clk", "buffer"), "pix_clk buffers"),
               ("trunk buffer", "trunk and macro mouth buffers"), ("macro", "SRAM macros")]
    entries = [(key, label) for key, label in entries if key in layers]
    columns = 4
    step = die.width() // columns
    square = round(8 * pixel)
    row_height = round(20 * pixel)
    for index, (key, label) in enumerate(entries):
        x = die.left + (index % columns) * step
        y = die.bottom - row_height * (2 + index // columns)
        layer(key).insert(db.Box(x, y, x + square, y + square))
        text = db.Text(label, db.Trans(x + square + round(6 * pixel), y + square // 2))
        text.valign = db.VAlign.VAlignCenter
        layer("legend").insert(text)
    legend_bottom = die.bottom - row_height * (2 + (len(entries) - 1) // columns) - round(6 * pixel)

    # Clock ports, named under the die edge
    for clock, (x, _) in ports.items():
        text = db.Text(clock, db.Trans(x, die.bottom - round(4 * pixel)))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignTop
        layer("legend").insert(text)

    # Drawing, last listed on top
    # The legend's frame is the background, as the view marks each text's origin with a dot in that colour.
    styles = {"die": (DIE_COLOUR, None, 2), "macro": (MACRO_COLOUR, MACRO_FILL, 1), "legend": (BACKGROUND, None, 1),
              "trunk buffer": (TRUNK_BUFFER_COLOUR, TRUNK_BUFFER_COLOUR, 1)}
    for clock, (_, leaf, buffer) in COLOURS.items():
        styles[(clock, "leaf")] = (leaf, leaf, 1)
        styles[(clock, "buffer")] = (buffer, buffer, 1)
    styles.update({key: (shade, shade, 1) for key, shade in shades.items()})
    order = ["die", "macro"] + [(clock, "leaf") for clock in CLOCKS]
    order += sorted(shades, key=lambda key: -key[2])
    order += [(clock, "buffer") for clock in CLOCKS] + ["trunk buffer", "legend"]

    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", f"#{TEXT_COLOUR:06x}")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for key in order:
        if key not in layers:
            continue
        frame, fill, width = styles[key]
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[key]).layer}/0@{index + 1}"
        node.frame_color = frame
        node.fill_color = fill if fill is not None else frame
        node.dither_pattern = 0 if fill is not None else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = round(10 * pixel)
    target = db.Box(die.left - margin, legend_bottom - margin, die.right + margin, die.top + margin)
    view.zoom_box(target.to_dtype(layout.dbu))
    height = round(args.width * target.height() / target.width())
    view.save_image(args.image, args.width, height)

    print(f"{args.image}: nets {counts.get('non-leaf', 0)} non-leaf, {counts.get('leaf', 0)} leaf; "
          f"wire {lengths.get('non-leaf', 0):.0f} um non-leaf, {lengths.get('leaf', 0):.0f} um leaf; "
          f"buffers {len(buffers)} ({trunk_count} trunk and mouth); macros {len(macros)}")


if __name__ == "__main__":
    main()
