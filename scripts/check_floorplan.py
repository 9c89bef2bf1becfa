#!/usr/bin/env python3
"""Checks the floorplan and the placed design of the scanout assembler against the floorplan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

UTILIZATION = (60.0, 64.0)
KEEPOUT = 20.0
KEEPOUT_X_FRACTION = 0.6
CENTRE_TOLERANCE = 0.5
KEEPOUT_LAYERS = [f"M{index}" for index in range(1, 8)]
UNITS = (5, 3)
# Gap between the macro groups around the keep-out, for the clock trunk and every net that joins the strips
GAP = (30.0, 33.0)
ROW_EDGE_MARGIN = 4.0
LINE_RAM = "fakeram7_2048x39"
RECEIVE_RAM = "fakeram7_64x256"
# Each receive buffer stands flush with the core's north edge (within 1 um), with a register column
# of at least 20 um in front of its pin edge
RECEIVE_COLUMN = 20.0
RECEIVE_EDGE_GAP = 1.0
DIE_PORT_LAYERS = {"M4", "M6"}
SOUTH_PORTS = re.compile(r"(core_clk|pix_clk|core_rst_n|pix_rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])")
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}

# Strip of each unit, by the cell names' prefix (every level joined by a dot); first match wins.
# The pixel domain keeps to the east fifth of the die and the die ports to its west 60%. A unit may
# have a few cells out of place (PLACE_SPREAD), which repair moved next to their loads. The pixel
# FIFO's words and write side are in the core domain, and the two synchronizers into the core
# clock that feed fence control stand beside it.
UNIT_STRIPS = [
    # Scanout's unnamed logic stands with whichever registers it feeds
    (r"u_scanout\._\d+_$", None),
    (r"u_scanout\.(read_address|read_enable|u_read_reset_stage\.|blank|band|room|word|penultimate_|line\[|unit\[|first_pending|in_flight|address_|walk_)", "north"),
    (r"u_core_reset_sync\.", "south"),
    (r"u_display_port\.u_vblank_sync\.", "north"),
    (r"u_pixel_fifo\.u_write_peer_sync\.", "north"),
    (r"g_lane\[\d+\]\.u_lane\.", "north"),
    (r"u_tile_dispatch\.", "north"),
    (r"u_request_gen\.", "north"),
    (r"u_fence_ctrl\.", "north"),
    (r"u_write_xbar\.", "north"),
    (r"u_config_regs\.", "north"),
    (r"g_port\[\d\]\.u_die_port\.", "north west"),
    (r"u_scanout\.", "south"),
    (r"u_pixel_fifo\.(read_|u_read_peer_reset\.|u_write_pointer_sync\.)", "south east"),
    (r"u_pixel_fifo\.", "south"),
    (r"u_display_port\.", "south east"),
    (r"u_pix_reset_sync\.", "south east"),
]
EAST_FRACTION = 0.8
WEST_FRACTION = 0.6
PLACE_SPREAD = 0.005


class Def:
    """The parts of a DEF that the floorplan is judged by, in microns."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.path = path
        self.unit = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
        die = [float(value) / self.unit for value in re.search(
            r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = tuple(die)
        self.rows = [(float(x) / self.unit, float(y) / self.unit, int(count), float(step) / self.unit)
                     for x, y, count, step in re.findall(
                         r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
        self.masters = []
        self.components = []
        for entry in self._section(text, "COMPONENTS"):
            head = re.match(r"-\s+(\S+)\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
            if head:
                self.masters.append(head[2])
            if head and place:
                self.components.append({"name": head[1].replace("\\", ""), "master": head[2],
                                        "x": float(place[2]) / self.unit, "y": float(place[3]) / self.unit,
                                        "orient": place[4]})
        self.pins = []
        for entry in self._section(text, "PINS"):
            name = re.match(r"-\s+(\S+)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\w+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            self.pins.append({"name": name[1].replace("\\", ""), "layer": layer[1] if layer else None,
                              "x": float(place[1]) / self.unit if place else None,
                              "y": float(place[2]) / self.unit if place else None,
                              "use": use[1] if use else "SIGNAL"})
        self.placement_blockages = []
        self.layer_blockages = []
        for entry in self._section(text, "BLOCKAGES"):
            boxes = [tuple(float(value) / self.unit for value in box) for box in re.findall(
                r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
            layer = re.match(r"-\s+LAYER\s+(\w+)", entry)
            if layer:
                self.layer_blockages.extend((layer[1], box) for box in boxes)
            elif re.match(r"-\s+PLACEMENT", entry):
                soft = bool(re.search(r"\+\s+(SOFT|PARTIAL)", entry))
                self.placement_blockages.extend((box, soft) for box in boxes)
        self.nets = []
        for entry in self._section(text, "NETS"):
            name = re.match(r"-\s+(\S+)", entry)
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            head = entry.split("+", 1)[0]
            terms = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.nets.append({"name": name[1].replace("\\", ""), "use": use[1] if use else "SIGNAL", "terms": terms})
        self.special_wires = []
        for entry in self._section(text, "SPECIALNETS"):
            for layer, width, points in re.findall(
                    r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+\w+\s+\w+)*\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*)+)",
                    entry):
                self.special_wires.extend(self._segments(layer, float(width) / self.unit, points))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        if not match:
            return []
        return [entry.strip() for entry in re.split(r";\s*\n", match[1]) if entry.strip().startswith("-")]

    def _segments(self, layer, width, points):
        """Rectangles of a special wire path. Its ends are flush with the points unless an extension is given."""
        coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(\d+))?\s*\)", points)
        segments = []
        last = None
        for x, y, extension in coords:
            x = last[0] if x == "*" else float(x) / self.unit
            y = last[1] if y == "*" else float(y) / self.unit
            extension = float(extension) / self.unit if extension else 0.0
            if last is not None:
                half = width / 2
                along_x = last[1] == y
                grow_x, grow_y = (max(last[2], extension), half) if along_x else (half, max(last[2], extension))
                segments.append((layer, (min(last[0], x) - grow_x, min(last[1], y) - grow_y,
                                         max(last[0], x) + grow_x, max(last[1], y) + grow_y)))
            last = (x, y, extension)
        return segments


def lef_sizes(platform):
    sizes = {}
    paths = sorted(Path(platform, "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    paths += [Path(platform, "lef", f"{name}.lef") for name in (LINE_RAM, RECEIVE_RAM)]
    for path in paths:
        text = path.read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def overlaps(first, second, slack=0.0005):
    """Boxes share area; edges that touch within half a database unit do not count."""
    return (first[0] < second[2] - slack and second[0] < first[2] - slack
            and first[1] < second[3] - slack and second[1] < first[3] - slack)


def covers(outer, inner, slack=0.002):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def config_value(config, name):
    values = re.findall(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)", Path(config).read_text(), re.M)
    return values[-1] if values else None


def edge_of(pin, die):
    tolerance = 0.5
    if abs(pin["x"] - die[0]) < tolerance:
        return "west"
    if abs(pin["x"] - die[2]) < tolerance:
        return "east"
    if abs(pin["y"] - die[1]) < tolerance:
        return "south"
    if abs(pin["y"] - die[3]) < tolerance:
        return "north"
    return "inside"


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def expect(self, name, misses):
        if misses:
            self.failed.append(name)
            print(f"FAIL {name}")
            for miss in misses[:10]:
                print(f"     {miss}")
            if len(misses) > 10:
                print(f"     and {len(misses) - 10} more")
        else:
            self.passed += 1
            print(f"pass {name}")


def line_buffers(design):
    found = {}
    for component in design.components:
        match = re.search(r"g_band\[(\d)\][./]g_line\[(\d)\][./]u_(even|odd)[./]u_sram$", component["name"])
        if component["master"] == LINE_RAM and match:
            found[(int(match[1]), int(match[2]), match[3])] = component
    return found


def receive_buffers(design):
    found = {}
    for component in design.components:
        match = re.search(r"g_port\[(\d)\][./]u_die_port[./]u_receive_ram[./]u_sram$", component["name"])
        if component["master"] == RECEIVE_RAM and match:
            found[int(match[1])] = component
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the flow's settings (flow/config.mk)")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--sources", help="feed points the floorplan wrote (power_sources.toml)")
    parser.add_argument("--committed-sources", help="the copy that sign-off reads")
    args = parser.parse_args()

    for path in (args.config, args.floorplan, args.placed):
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: {path} is missing")
    if not Path(args.platform, "lef").is_dir():
        sys.exit(f"check_floorplan: no platform LEF folder under {args.platform}")
    sizes = lef_sizes(args.platform)
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)
    check = Checker()
    die = placed.die
    width, height = die[2] - die[0], die[3] - die[1]

    # Power feed points
    # Sign-off reads a committed copy of the feed points, which must be those of this floorplan.
    if args.sources or args.committed_sources:
        texts = []
        for path in (args.sources, args.committed_sources):
            texts.append(Path(path).read_text() if path and Path(path).is_file() else None)
        if None in texts:
            misses = [f"{path} is missing" for path, text in zip((args.sources, args.committed_sources), texts)
                      if text is None]
        else:
            misses = [] if texts[0] == texts[1] else [f"{args.committed_sources} differs from {args.sources}"]
        check.expect("power feed points as committed", misses)

    # Routing layers
    layer = config_value(args.config, "MAX_ROUTING_LAYER")
    check.expect("MAX_ROUTING_LAYER is M7", [] if layer == "M7" else [f"flow settings give {layer}"])
    check.expect("signal pins on M1 to M7",
                 [f"{pin['name']} on {pin['layer']}" for pin in placed.pins
                  if pin["use"] == "SIGNAL" and pin["layer"] not in SIGNAL_LAYERS])

    # Utilization at the floorplan, cells, taps and macros over the rows' extent
    unknown = sorted(set(floorplan.masters) - set(sizes))
    core = (min(row[0] for row in floorplan.rows), min(row[1] for row in floorplan.rows),
            max(row[0] + row[2] * row[3] for row in floorplan.rows), max(row[1] for row in floorplan.rows) + 0.27)
    used = sum(sizes[master][0] * sizes[master][1] for master in floorplan.masters if master in sizes)
    utilization = 100 * used / ((core[2] - core[0]) * (core[3] - core[1]))
    print(f"     utilization at the floorplan {utilization:.1f}%")
    misses = [f"no LEF size for {', '.join(unknown)}"] if unknown else []
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        misses.append(f"{utilization:.1f}% is outside {UTILIZATION[0]:g} to {UTILIZATION[1]:g}%")
    check.expect("utilization at the floorplan", misses)

    # Keep-out
    centre = (die[0] + KEEPOUT_X_FRACTION * width, die[1] + height / 2)
    hard = [box for box, soft in placed.placement_blockages if not soft
            and abs((box[2] - box[0]) - KEEPOUT) < 0.1 and abs((box[3] - box[1]) - KEEPOUT) < 0.1]
    keepout = min(hard, key=lambda box: abs((box[0] + box[2]) / 2 - centre[0]) + abs((box[1] + box[3]) / 2 - centre[1]),
                  default=None)
    misses = []
    if keepout is None:
        misses.append("no hard placement blockage of 20 x 20 um")
    else:
        middle = ((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2)
        if abs(middle[0] - centre[0]) > CENTRE_TOLERANCE or abs(middle[1] - centre[1]) > CENTRE_TOLERANCE:
            misses.append(f"centre ({middle[0]:.2f}, {middle[1]:.2f}), target ({centre[0]:.2f}, {centre[1]:.2f})")
    check.expect("keep-out size and centre", misses)
    if keepout is not None:
        blocked = {name for name, box in placed.layer_blockages if covers(box, keepout)}
        check.expect("keep-out routing obstructions on M1 to M7",
                     [f"{name} is open" for name in KEEPOUT_LAYERS if name not in blocked])
        check.expect("no cells in the keep-out",
                     [c["name"] for c in placed.components if c["master"] in sizes and overlaps(box_of(c, sizes), keepout)])
        check.expect("no grid wires on M1 to M7 in the keep-out",
                     [f"{name} {box}" for name, box in floorplan.special_wires
                      if name in KEEPOUT_LAYERS and overlaps(box, keepout)])

    # Macro row
    lines = line_buffers(placed)
    misses = [] if len(lines) == 16 else [f"{len(lines)} line buffer macros found by name, 16 expected"]
    for (band, line, side), component in sorted(lines.items()):
        want = "FN" if side == "even" else "N"
        if component["orient"] != want:
            misses.append(f"band {band} line {line} {side} is {component['orient']}, not {want}")
    check.expect("line buffer orientation, even FN and odd N", misses)

    misses = []
    units = []
    for (band, line, side), even in lines.items():
        odd = lines.get((band, line, "odd"))
        if side != "even" or odd is None:
            continue
        even_box, odd_box = box_of(even, sizes), box_of(odd, sizes)
        if not even_box[2] < odd_box[0]:
            misses.append(f"band {band} line {line}: the even macro does not stand west of the odd one with a channel")
        units.append((even_box[0], odd_box[2], (even_box[2], even_box[1], odd_box[0], even_box[3]), band, line))
    units.sort()
    if len({round(c["y"], 3) for c in lines.values()}) > 1:
        misses.append("the line buffers do not stand in one row")
    row = (min(u[0] for u in units), min(c["y"] for c in lines.values()),
           max(u[1] for u in units), max(box_of(c, sizes)[3] for c in lines.values())) if units else None
    if keepout is not None and units:
        west = [u for u in units if u[1] <= keepout[0] + 0.002]
        east = [u for u in units if u[0] >= keepout[2] - 0.002]
        if (len(west), len(east)) != UNITS:
            misses.append(f"{len(west)} units west and {len(east)} east of the keep-out, {UNITS[0]} and {UNITS[1]} expected")
        for group in (west, east):
            for first, second in zip(group, group[1:]):
                if abs(first[1] - second[0]) > 0.002:
                    misses.append(f"units at {first[0]:.3f} and {second[0]:.3f} are not back to back")
        if not keepout[1] > row[1] and keepout[3] < row[3]:
            misses.append("the keep-out is not inside the row's height")
        if row[0] - die[0] > ROW_EDGE_MARGIN:
            misses.append(f"the row stands {row[0] - die[0]:.2f} um from the west edge")
    check.expect("macro row of 5 and 3 facing pairs around the keep-out", misses)

    misses = []
    if keepout is not None and units:
        west_end = max((u[1] for u in units if u[1] <= keepout[0] + 0.002), default=None)
        east_start = min((u[0] for u in units if u[0] >= keepout[2] - 0.002), default=None)
        if west_end is None or east_start is None:
            misses.append("no macro group on one side of the keep-out")
        else:
            gap = east_start - west_end
            print(f"     gap between the macro groups {gap:.2f} um, "
                  f"{keepout[0] - west_end:.2f} and {east_start - keepout[2]:.2f} um beside the keep-out")
            if not GAP[0] <= gap <= GAP[1]:
                misses.append(f"the gap is {gap:.2f} um, not {GAP[0]:g} to {GAP[1]:g}")
            for side, (low, high) in (("west", (west_end, keepout[0])), ("east", (keepout[2], east_start))):
                beside = [r for r in floorplan.rows if r[0] >= low - 0.002 and r[0] + r[2] * r[3] <= high + 0.002
                          and keepout[1] <= r[1] < keepout[3]]
                if not beside:
                    misses.append(f"no cell rows {side} of the keep-out")
    check.expect("gap around the keep-out, with rows on both sides", misses)

    misses = []
    for unit in units:
        channel = unit[2]
        if not any(not soft and covers(box, channel) for box, soft in placed.placement_blockages):
            misses.append(f"channel at x {channel[0]:.3f} has no hard placement blockage")
        misses += [f"{c['name']} in the channel at x {channel[0]:.3f}" for c in placed.components
                   if c["master"] in sizes and c["master"] != LINE_RAM and overlaps(box_of(c, sizes), channel)]
    check.expect("channels blocked and free of cells", misses)

    # Receive buffers
    receives = receive_buffers(placed)
    misses = [] if len(receives) == 4 else [f"{len(receives)} receive buffers found by name, 4 expected"]
    if row is not None and len(receives) == 4:
        boxes = [box_of(receives[port], sizes) for port in range(4)]
        west_edge = die[0]
        for port, box in enumerate(boxes):
            if receives[port]["orient"] != "N":
                misses.append(f"receive buffer {port} is {receives[port]['orient']}, not N")
            if not -0.005 <= core[3] - box[3] <= RECEIVE_EDGE_GAP:
                misses.append(f"receive buffer {port} stands {core[3] - box[3]:.2f} um below the north edge")
            column = box[0] - west_edge
            if column < RECEIVE_COLUMN:
                misses.append(f"receive buffer {port} has {column:.2f} um in front of its pin edge")
            west_edge = box[2]
    check.expect("receive buffers along the north edge, side by side in port order", misses)

    # Units in their strips
    misses = []
    if row is not None:
        counts = {}
        strays = {}
        for component in placed.components:
            if component["master"] not in sizes or component["master"] in (LINE_RAM, RECEIVE_RAM):
                continue
            strip = next((where for pattern, where in UNIT_STRIPS if re.match(pattern, component["name"])), "")
            if not strip:
                continue
            box = box_of(component, sizes)
            unit = component["name"].split(".")[0]
            counts[unit] = counts.get(unit, 0) + 1
            wrong = []
            if "north" in strip and box[1] < row[3]:
                wrong.append("not north of the macro row")
            if "south" in strip and box[3] > row[1]:
                wrong.append("not south of the macro row")
            if "east" in strip and box[0] < die[0] + EAST_FRACTION * width:
                wrong.append("not in the east fifth")
            if "west" in strip and box[2] > die[0] + WEST_FRACTION * width:
                wrong.append(f"not in the west {100 * WEST_FRACTION:g}%")
            if wrong:
                strays.setdefault(unit, []).append(f"{component['name']} {' and '.join(wrong)}")
        for unit, found in sorted(strays.items()):
            print(f"     {unit}: {len(found)} of {counts[unit]} cells out of place, such as {found[0]}")
            if len(found) > PLACE_SPREAD * counts[unit]:
                misses += found
        if not counts:
            misses.append("no cells of the units found by name")
    check.expect("units in their strips", misses)

    # Pins
    misses = []
    spans = {}
    for pin in placed.pins:
        if pin["use"] != "SIGNAL":
            continue
        if pin["x"] is None:
            misses.append(f"{pin['name']} is not placed")
            continue
        edge = edge_of(pin, die)
        port = re.match(r"die(\d)_", pin["name"])
        if port:
            spans.setdefault(int(port[1]), []).append(pin["y"])
            if edge != "west":
                misses.append(f"{pin['name']} is on the {edge} edge, not the west")
            if pin["layer"] not in DIE_PORT_LAYERS:
                misses.append(f"{pin['name']} is on {pin['layer']}, not M4 or M6")
            if row is not None and pin["y"] <= row[3]:
                misses.append(f"{pin['name']} is not beside the north strip")
        elif pin["name"].startswith("disp_"):
            if edge != "east":
                misses.append(f"{pin['name']} is on the {edge} edge, not the east")
            elif row is not None and pin["y"] >= row[1]:
                misses.append(f"{pin['name']} is not beside the south strip")
        elif SOUTH_PORTS.fullmatch(pin["name"]):
            if edge != "south":
                misses.append(f"{pin['name']} is on the {edge} edge, not the south")
        else:
            misses.append(f"{pin['name']} is no port of the interface")
    for port in range(3):
        if port in spans and port + 1 in spans and not min(spans[port]) > max(spans[port + 1]):
            misses.append(f"die port {port} pins do not all stand north of die port {port + 1}")
    if sorted(spans) != [0, 1, 2, 3]:
        misses.append(f"die ports found: {sorted(spans)}")
    check.expect("pin sides and die order", misses)

    misses = []
    if row is not None:
        for pin in placed.pins:
            if pin["x"] is not None and edge_of(pin, die) in ("west", "east") and row[1] <= pin["y"] <= row[3]:
                misses.append(f"pin {pin['name']} beside the macro row at y {pin['y']:.3f}")
        beside = (die[0], row[1], row[0], row[3])
        misses += [f"{c['name']} beside the macro row" for c in placed.components
                   if c["master"] in sizes and c["master"] != LINE_RAM and overlaps(box_of(c, sizes), beside)]
    check.expect("nothing beside the macro row on the west edge", misses)

    # Nets across the macro row
    # No net may have pins both north and south of the row, clock, reset and scan nets included.
    # A cell in the gap's rows, or a macro, counts as neither side, so every crossing is broken there.
    misses = []
    if row is not None:
        centres = {}
        for component in placed.components:
            if component["master"] in sizes:
                box = box_of(component, sizes)
                centres[component["name"]] = (component["master"], (box[1] + box[3]) / 2)
        ports = {pin["name"]: pin["y"] for pin in placed.pins if pin["y"] is not None}
        unknown = 0
        for net in placed.nets:
            if net["use"] in ("POWER", "GROUND"):
                continue
            sides = set()
            for inst, pin in net["terms"]:
                if inst == "PIN":
                    y = ports.get(pin)
                elif inst in centres:
                    master, y = centres[inst]
                    if master in (LINE_RAM, RECEIVE_RAM):
                        continue
                else:
                    unknown += 1
                    continue
                if y is None:
                    continue
                if y > row[3]:
                    sides.add("north")
                elif y < row[1]:
                    sides.add("south")
            if len(sides) == 2:
                misses.append(f"net {net['name']} has pins north and south of the row")
        print(f"     {len(placed.nets)} nets read, {len(misses)} across the macro row")
        if not placed.nets:
            misses.append("no nets in the placed design")
        if unknown:
            misses.append(f"{unknown} net pins on components of no known size")
    check.expect("no net across the macro row", misses)

    print(f"floorplan check: {check.passed} passed, {len(check.failed)} failed")
    if check.failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
