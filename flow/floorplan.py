#!/usr/bin/env python3
"""Floorplan of the scanout assembler: outline, macro row, keep-out, placement regions, pins and power grid."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

import numpy as np

# Outline, frozen with the RTL: 1.5:1 at 62% utilization of the synthesized netlist
DIE_WIDTH = 421.470
DIE_HEIGHT = 281.880
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 1.08

# Macro row and keep-out
LINE_RAM = "fakeram7_2048x39"
RECEIVE_RAM = "fakeram7_64x256"
KEEPOUT = 20.0
KEEPOUT_X_FRACTION = 0.6
# Every net that joins the strips passes beside the keep-out, in the gap between the two macro
# groups, and so does the core clock trunk. The west group stops 3 um short of the keep-out (2 um
# of row halo, 1 um of rows), and the east group, whose channels are the wider, 8 um.
KEEPOUT_SIDES = (3.0, 8.0)
ROW_WEST_MARGIN = 3.0
ROW_EAST_MARGIN = 3.0
# The north strip takes every die port, their pins on its part of the west edge
SOUTH_STRIP = 32.0
UNITS_WEST = 5

# The even and odd macros of one line share their address, and a lane writes line (slot + lane) mod 4
# of whichever band its tile belongs to, so units (0, l) and (1, l) take the same crossbar data and
# differ only in their write enable. Standing them side by side keeps each line's 78-bit data and
# 11-bit address bus short. It also interleaves the filled band with the displayed one along the
# whole row, so writes and reads, and their supply current, spread evenly instead of heating one end.
UNIT_ORDER = [(0, 0), (1, 0), (0, 1), (1, 1), (0, 2), (1, 2), (0, 3), (1, 3)]

# Receive buffers, upright and side by side along the north edge, lower port to the west. Each
# buffer's 512 data pins leave through the column in front of its pin edge: at 14 um, between two
# channel mouths, global routing overflowed there. Along the macro row, 8 um above it, the rows
# under the buffers were the only low-metal way east for the ports' buses, past three buffers for
# port 0: on the release 1.2 layout they held 69 to 94% of their area in cells, global routing's
# overflow stood at x 180 to 240 um, y 200 to 230 um, and 61 of the 62 pins over the transition
# limit at SS lay there, on nets routed 3 to 5 times their bounding box, while the 26 um above the
# buffers held almost no cell. Flush with the north edge, the buffers leave one corridor of 34 um
# between them and the macro row, beside the registers and repeaters that use it. Their centres
# then stand about 32 um from the row of VDD pads at y = 225 um, which the grid's drop budget
# below counts.
RECEIVE_PORTS = (0, 1, 2, 3)
REGISTER_COLUMN = 22.0

# Placement regions
# The placer starts every cell at the core's centre, inside the macro row, and spreads whole units
# to either side of it: with two lanes, one lane, a third of the tile dispatch and a third of die
# ports 2 and 3 went to the wrong strip. Each strip is therefore fenced by exclusive regions that
# cover it, and every cell joins one: the units by name, and the cells of no unit (the crossbar
# multiplexers in the line units, glue, ties) by the regions of the cells they share nets with. A
# cell of no region could only stand in the gap around the keep-out. Repair buffers join the
# region they stand nearest (flow/region_members.tcl).
# Within the north strip the die ports keep west by their pins and receive buffers. The pixel
# domain (the display side and the pixel FIFO's read side) has the east end of the south strip, up
# to a band along the macro row (MOUTH_BAND) that is left to the south region for the capture
# registers at the mouth of the east line unit; without its own region the pixel FIFO followed
# scanout to the middle of the die. The FIFO's words and write side stay with scanout, which
# writes them at the core clock. The two synchronizers into the core clock whose outputs feed 8 to
# 17 gates of fence control, the vertical blank and the FIFO write side's peer reset, go north:
# in the pixel region their paths to fence control ran 300 to 500 um. Scanout's read address
# registers go north too: each drives its unit's address pins at the top of the macro, and driven
# up the channel from the south it would break the slew limit, and so does the reset stage of those
# registers. The core reset synchronizer stays south beside its pin, because the reset input has
# only about 90 ps for its wire; its output reaches the units' own reset stages with a whole cycle.
# Scanout's walk over the bands, its read address registers and the address stage of its pipeline
SCANOUT_NORTH = [f"u_scanout.{name}*" for name in
                 ("read_address", "read_enable", "u_read_reset_stage.", "blank", "band", "room", "word",
                  "penultimate_", "line[", "unit[", "first_pending", "in_flight", "address_", "walk_")]
REGIONS = [
    ("north_ports", ["g_port[*].u_die_port.*"]),
    ("north", ["g_lane[*].u_lane.*", "u_tile_dispatch.*", "u_request_gen.*", "u_fence_ctrl.*",
               "u_write_xbar.*", "u_config_regs.*", *SCANOUT_NORTH,
               "u_display_port.u_vblank_sync.*", "u_pixel_fifo.u_write_peer_sync.*"]),
    ("pixel", ["u_display_port.*", "u_pix_reset_sync.*", "u_pixel_fifo.read_*", "u_pixel_fifo.u_read_peer_reset.*",
               "u_pixel_fifo.u_write_pointer_sync.*"]),
    ("south", ["u_scanout.*", "u_pixel_fifo.*", "u_core_reset_sync.*"]),
]
PIXEL_REGION = 50.0
# The die ports keep to the west part of the north strip, over the receive buffers. Placed by wire
# length alone, they spread east among the other units and split fence control in two, 250 um apart.
PORTS_EAST = 225.0
MOUTH_BAND = 8.0
# Nets of more pins than this (resets, enables) say little about where a cell belongs.
NEIGHBOUR_NET_PINS = 32


# Pins
DIE_PORT_PINS = 1296
TRACK_PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
MACRO_HALO = 2.0
PIN_CLEARANCE = 1.0
CORNER_CLEARANCE = 1.0
MACRO_GRID = 0.048

# Power grid, with resistances in ohm per square and ohm per cut as sign-off takes them for the kit.
# The grid aims at 2.4% of static drop a rail, which leaves 0.6% of the 3% limit to what the
# estimate below leaves out. With the receive buffers along the north edge and M9 at 4.55 um, M8 at
# 5.0 um over the north strip, the estimate gave 2.00% on VDD at port 1's buffer and sign-off
# measured 2.07% at port 2's; what the estimate leaves out is the drop in the rows at the line
# buffers' north mouths, 2.40% (VDD) and 2.47% (VSS) there, which the M8 and M9 pitches barely
# change. (Along the macro row, sign-off had measured 2.63% and 2.78% in the 8 um rows between the
# buffers and the row, which the estimate does not model either.)
SUPPLY = 0.70
DROP_TARGET = 0.024
SHEET = {"M1": 1.268, "M2": 0.832, "M5": 0.463, "M6": 0.380, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}
RAIL_WIDTH = 0.018
RAIL_PITCH = 2 * ROW_HEIGHT
STRAP = {
    "M5": {"width": 0.12, "spacing": 0.072, "pitch": 5.4},
    "M6": {"width": 0.288, "spacing": 0.096, "pitch": 10.8},
    "M7": {"width": 0.544, "spacing": 0.096, "pitch": 10.8},
    "M8": {"width": 1.6},
    "M9": {"width": 1.6},
}
# The estimate takes a periodic cell of the bump array, so it leaves out the die's edges, which lie
# up to 43 um from a feed point of their rail, and the receive buffers' 6 mW at one spot. The first
# sign-off run, with M8 at 16 um in the south strip (two straps) and M7 at 16.2 um, measured 4.8%
# on VSS at the south receive buffers and 4.3% in the cells of the south-west corner, against the
# estimate's 1.8%. M8 carries nothing else, so it starts at 6.4 um everywhere.
# A VDD strap and the VSS strap beside it, both 1.6 um wide, must stand 1.0 um apart on M8 and M9
# (the kit's spacing table for wires 1.0 um wide and more over 1.8 um of run), so half a pitch
# must exceed the width by that. M9 at 4.55 um (50 / 11) and M8 at 5.0 um left 0.67 and 0.9 um,
# and detailed routing marked 183 spacing faults on M9 and 30 on M8 between the straps.
M8_PITCHES = [6.4, 6.0, 5.4]
M9_DIVISIONS = [7, 9, 11]
WIDE_SPACING = 1.0


def strap_pitch_fits(pitch, layer):
    return pitch / 2 - STRAP[layer]["width"] >= WIDE_SPACING + 0.05
V6_CUT_PITCH = 0.078
V8_CUT_PITCH = 0.114

# Bump array of the parent, one pad a rail every 50 um, the two rails staggered by half that
PAD_PITCH = 50.0
PAD_SIZE = 16.0
PAD_OFFSET = 25.0

# Power at 1.35 GHz in W, as sign-off's workload power of the first routed run gave it: 214 mW in
# all, 7.8 mW in each line buffer, 9.8 mW in each receive buffer and 51 mW of logic and clock. The
# logic figure is taken at 60 mW, 85% of it in the north strip.
LOGIC_POWER = 0.060
NORTH_SHARE = 0.85
MACRO_POWER = {LINE_RAM: 0.0078, RECEIVE_RAM: 0.0098}


def snap(value, grid, how=round):
    return how(value / grid) * grid


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            sizes[name] = (float(size[1]), float(size[2]), kind[1] if kind else "CORE")
    return sizes


def netlist_cells(path):
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    counts = {}
    for master in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        counts[master] = counts.get(master, 0) + 1
    return counts


def cell_area(counts, sizes):
    area = 0.0
    missing = set()
    for master, count in counts.items():
        if master not in sizes:
            if master not in ("module", "assign", "wire", "input", "output"):
                missing.add(master)
            continue
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            continue
        scan = re.fullmatch(r"DFFHQNx(\d)(_ASAP7_75t_\w+)", master)
        if scan and f"SDFHx{scan[1]}{scan[2]}" in sizes:
            width = sizes[f"SDFHx{scan[1]}{scan[2]}"][0]
        area += count * width * height
    if missing:
        sys.exit(f"floorplan.py: no LEF for {', '.join(sorted(missing))}")
    return area


def outline():
    die = (0.0, 0.0, DIE_WIDTH, DIE_HEIGHT)
    core = (CORE_MARGIN, CORE_MARGIN, round(DIE_WIDTH - CORE_MARGIN, 3), round(DIE_HEIGHT - CORE_MARGIN, 3))
    return die, core


def macro_row(die, core, line_size):
    die_width, die_height = die[2], die[3]
    ram_width, ram_height = line_size

    keepout_x = snap(KEEPOUT_X_FRACTION * die_width - KEEPOUT / 2, SITE_WIDTH)
    keepout_y = snap(die_height / 2 - KEEPOUT / 2, ROW_HEIGHT)
    keepout = (keepout_x, keepout_y, keepout_x + KEEPOUT, keepout_y + KEEPOUT)

    row_y = snap(core[1] + SOUTH_STRIP, MACRO_GRID)
    groups = [(ROW_WEST_MARGIN, keepout[0] - KEEPOUT_SIDES[0], UNITS_WEST),
              (keepout[2] + KEEPOUT_SIDES[1], die_width - ROW_EAST_MARGIN, len(UNIT_ORDER) - UNITS_WEST)]
    places = {}
    channels = []
    order = iter(UNIT_ORDER)
    # Whole nanometres, so that units abut exactly
    ram_nm = round(ram_width * 1000)
    for start, end, units in groups:
        start_nm = round(start * 1000)
        unit_nm = (round(end * 1000) - start_nm) // units
        channel_nm = unit_nm - 2 * ram_nm
        for index in range(units):
            band, line = next(order)
            even_nm = start_nm + index * unit_nm
            odd_nm = even_nm + ram_nm + channel_nm
            places[(band, line, "even")] = (even_nm / 1000, row_y, "MY")
            places[(band, line, "odd")] = (odd_nm / 1000, row_y, "R0")
            channels.append(((even_nm + ram_nm) / 1000, row_y, odd_nm / 1000, round(row_y + ram_height, 3)))
    row = (ROW_WEST_MARGIN, row_y, die_width - ROW_EAST_MARGIN, round(row_y + ram_height, 3))
    west_end = max(x for x, _, _ in places.values() if x < keepout[0]) + ram_width
    east_start = min(x for x, _, _ in places.values() if x > keepout[2])
    gap = (round(west_end, 3), row_y, round(east_start, 3), row[3])
    return keepout, row, places, channels, gap


def receive_buffers(core, receive_size):
    """Upright along the north edge, port 0 to the west, each with a register column in front of its
    pin edge. The corridor under them runs from the die ports' pins to the lanes."""
    width, height = receive_size
    y = snap(core[3] - height, MACRO_GRID, math.floor)
    places = {}
    for port in RECEIVE_PORTS:
        x = snap(REGISTER_COLUMN + port * (width + REGISTER_COLUMN), MACRO_GRID)
        places[port] = (round(x, 3), round(y, 3), "R0")
    return places


def region_boxes(core, row):
    """Boxes of each placement region; together they cover both strips."""
    pixel_west = core[2] - PIXEL_REGION
    band = row[1] - MOUTH_BAND
    boxes = {
        "north_ports": [(core[0], row[3], PORTS_EAST, core[3])],
        "north": [(PORTS_EAST, row[3], core[2], core[3])],
        "pixel": [(pixel_west, core[1], core[2], band)],
        "south": [(core[0], core[1], pixel_west, row[1]), (pixel_west, band, core[2], row[1])],
    }
    return {name: [tuple(round(value, 3) for value in box) for box in group] for name, group in boxes.items()}


def pin_regions(die, row, keepout):
    top, bottom = die[3], die[1]
    north = (row[3] + PIN_CLEARANCE, top - CORNER_CLEARANCE)
    south = (bottom + CORNER_CLEARANCE, row[1] - PIN_CLEARANCE)

    # Die ports 0 to 3 from north to south, a quarter of the north strip's edge each
    share = (north[1] - north[0]) / 4
    regions = []
    for port in range(4):
        high = north[1] - port * share
        regions.append((f"die{port}_*", "left", (high - share, high)))
    regions.append(("disp_*", "right", south))
    regions.append(("core_clk core_rst_n scan_en", "bottom", (keepout[0] - 30.0, keepout[2] + 30.0)))
    regions.append(("pix_clk pix_rst_n", "bottom", (keepout[2] + 30.0, die[2] - CORNER_CLEARANCE)))
    # A chain in the north strip reaches the south edge only through the gap, so its ports stand
    # beside the gap. Placed by wire length to the chain's ends, scan_out[3] stood 180 um west of
    # it and missed its fifth of the period by 78 ps.
    regions.append(("scan_in* scan_out*", "bottom", (keepout[0] - 60.0, keepout[2] + 60.0)))
    return regions


# Power grid drop budget

def rail_drop(current_density, m5_pitch):
    rail_ohm = 1 / (RAIL_WIDTH / SHEET["M1"] + RAIL_WIDTH / SHEET["M2"])
    stack = CUT["V2"] + CUT["V3"] + CUT["V4"]
    rails = current_density * RAIL_PITCH * m5_pitch ** 2 / 8 * rail_ohm
    vias = current_density * RAIL_PITCH * m5_pitch * stack
    return rails + vias


def strap_drop(current_density, layer, feed_pitch):
    strap = STRAP[layer]
    ohm = SHEET[layer] / strap["width"]
    return current_density * strap["pitch"] * feed_pitch ** 2 / 8 * ohm


def lower_drop(current_density, m8_pitch):
    """Worst drop from the M8 straps down to the rails, each level taken at its own worst point."""
    m5, m6, m7 = (STRAP[layer]["pitch"] for layer in ("M5", "M6", "M7"))
    # An M5 strap of 0.12 um crossing an M6 strap gets two cuts
    v5_cuts = 2
    v6_cuts = max(1, int(STRAP["M6"]["width"] / V6_CUT_PITCH)) * max(1, int(STRAP["M7"]["width"] / V6_CUT_PITCH))
    return (rail_drop(current_density, m5)
            + strap_drop(current_density, "M5", m6)
            + current_density * m5 * m6 * CUT["V5"] / v5_cuts
            + strap_drop(current_density, "M6", m7)
            + current_density * m6 * m7 * CUT["V6"] / v6_cuts
            + strap_drop(current_density, "M7", m8_pitch))


def m8_straps(core, band):
    """Centre of each VDD strap of one band; VSS lies half a pitch above."""
    pitch = band["pitch"]
    count = max(1, int((band["high"] - band["low"]) / pitch))
    offset = band["low"] - core[1] + (band["high"] - band["low"] - (count - 1) * pitch - pitch / 2) / 2
    return pitch, count, offset, [core[1] + offset + index * pitch for index in range(count)]


def die_drop(core, row, receive, sizes, m9_pitch, budget, feeds):
    """Static drop of each rail over the whole die, on the M8 and M9 mesh fed at the pads' straps.

    Logic power is spread over each strip, the line buffers' over the row, and each receive buffer's
    6 mW is one point load at the mesh node nearest its centre. The drop from M8 down to the rails
    is added at each node from the local density."""
    width = core[2] - core[0]
    receive_width, receive_height = sizes[RECEIVE_RAM][:2]
    receive_area = len(receive) * receive_width * receive_height
    north_area = width * (core[3] - row[3]) - receive_area
    densities = {"north": NORTH_SHARE * LOGIC_POWER / north_area,
                 "south": (1 - NORTH_SHARE) * LOGIC_POWER / (width * (row[1] - core[1])),
                 "row": 16 * MACRO_POWER[LINE_RAM] / (width * (row[3] - row[1]))}
    point_density = MACRO_POWER[RECEIVE_RAM] / (receive_width * receive_height)

    def band_of(y):
        return next(band for band in budget if band["low"] <= y <= band["high"] or band is budget[-1])

    results = {}
    m9_offset = (PAD_OFFSET - core[0]) % m9_pitch
    for net, shift in (("VDD", 0.0), ("VSS", 0.5)):
        xs = np.arange(core[0] + m9_offset + shift * m9_pitch, core[2], m9_pitch)
        ys = []
        for band in budget:
            pitch, _, _, straps = m8_straps(core, band)
            ys += [y + shift * pitch for y in straps]
        ys = np.array(sorted(ys))
        columns, rows = len(xs), len(ys)
        # Area each node serves, from the midpoints to its neighbours
        x_edges = np.concatenate(([core[0]], (xs[1:] + xs[:-1]) / 2, [core[2]]))
        y_edges = np.concatenate(([core[1]], (ys[1:] + ys[:-1]) / 2, [core[3]]))
        load = np.zeros((columns, rows))
        local = np.zeros((columns, rows))
        for j in range(rows):
            for name, low, high in (("south", core[1], row[1]), ("row", row[1], row[3]), ("north", row[3], core[3])):
                overlap = max(0.0, min(y_edges[j + 1], high) - max(y_edges[j], low))
                load[:, j] += densities[name] * overlap * np.diff(x_edges)
            local[:, j] = densities["north" if ys[j] > row[3] else "south" if ys[j] < row[1] else "row"]
        for x, y, _ in receive.values():
            # Each buffer's power is drawn at the mesh nodes over it, where its M4 stripes meet the
            # straps, in place of the logic spread over the strip
            inside = [(i, j) for i in range(columns) for j in range(rows)
                      if x <= xs[i] <= x + receive_width and y <= ys[j] <= y + receive_height]
            for i, j in inside:
                load[i, j] += (MACRO_POWER[RECEIVE_RAM] - densities["north"] * receive_width * receive_height) / len(inside)
                local[i, j] = max(local[i, j], point_density)
        current = load.ravel() / SUPPLY

        nodes = columns * rows
        conductance = np.zeros((nodes, nodes))
        across = SHEET["M8"] / STRAP["M8"]["width"]
        along = SHEET["M9"] / STRAP["M9"]["width"]
        for i in range(columns):
            for j in range(rows):
                here = i * rows + j
                for there, ohm in ((((i + 1) * rows + j), across * (xs[i + 1] - xs[i]) if i + 1 < columns else None),
                                   ((i * rows + j + 1), along * (ys[j + 1] - ys[j]) if j + 1 < rows else None)):
                    if ohm is None:
                        continue
                    conductance[here, here] += 1 / ohm
                    conductance[there, there] += 1 / ohm
                    conductance[here, there] -= 1 / ohm
                    conductance[there, here] -= 1 / ohm
        fed = sorted({int(np.argmin(abs(xs - x))) * rows + int(np.argmin(abs(ys - y))) for x, y in feeds[net]})
        free = [index for index in range(nodes) if index not in set(fed)]
        drop = np.zeros(nodes)
        drop[free] = np.linalg.solve(conductance[np.ix_(free, free)], current[free])
        drop = drop.reshape(columns, rows)

        # Drop below M8 at each node, from its own band's pitch
        below = np.zeros((columns, rows))
        for j in range(rows):
            pitch = band_of(ys[j])["pitch"]
            for i in range(columns):
                below[i, j] = lower_drop(local[i, j] * 1e-6 / SUPPLY, pitch)
        total = drop + below
        regions = {}
        for name, low, high in (("south", core[1], row[1]), ("row", row[1], row[3]), ("north", row[3], core[3])):
            mask = (ys >= low) & (ys <= high)
            if mask.any():
                worst = np.unravel_index(np.argmax(np.where(mask[None, :], total, -1)), total.shape)
                regions[name] = float(total[worst])
                regions[name + " at"] = (round(float(xs[worst[0]]), 1), round(float(ys[worst[1]]), 1))
        points = {}
        for port, (x, y, _) in receive.items():
            i = int(np.argmin(abs(xs - (x + receive_width / 2))))
            j = int(np.argmin(abs(ys - (y + receive_height / 2))))
            points[port] = float(total[i, j])
        results[net] = {"regions": regions, "receive": points, "worst": float(total.max())}
    return results


def plan_grid(core, row, receive, sizes, die):
    """The sparsest M9 pitch, then M8 pitch per band, whose whole-die drop meets the target on both rails."""
    target = DROP_TARGET * SUPPLY
    m8_pitches = [pitch for pitch in M8_PITCHES if strap_pitch_fits(pitch, "M8")]
    bands = [("south", core[1], row[1]), ("row", row[1], row[3]), ("north", row[3], core[3])]
    for division in M9_DIVISIONS:
        m9_pitch = PAD_PITCH / division
        if not strap_pitch_fits(m9_pitch, "M9"):
            continue
        feeds = pads(die, m9_pitch)
        pitches = {name: m8_pitches[0] for name, _, _ in bands}
        while True:
            budget = [{"name": name, "low": low, "high": high, "pitch": pitches[name]} for name, low, high in bands]
            drops = die_drop(core, row, receive, sizes, m9_pitch, budget, feeds)
            over = [name for name, _, _ in bands
                    if max(drops[net]["regions"].get(name, 0.0) for net in drops) > target]
            if not over:
                return m9_pitch, budget, drops
            denser = [name for name in over if m8_pitches.index(pitches[name]) + 1 < len(m8_pitches)]
            if not denser:
                break
            for name in denser:
                pitches[name] = m8_pitches[m8_pitches.index(pitches[name]) + 1]
    sys.exit("floorplan.py: no grid meets the drop target")


def pads(die, m9_pitch):
    """Pad centres of each rail, and the feed points on the M9 straps of that rail under each pad."""
    found = {"VDD": [], "VSS": []}
    for net, offset in (("VDD", 0.0), ("VSS", PAD_OFFSET)):
        y = PAD_OFFSET + offset
        while y + PAD_SIZE / 2 <= die[3]:
            x = PAD_OFFSET + offset
            while x + PAD_SIZE / 2 <= die[2]:
                straps = [x + step * m9_pitch for step in range(-3, 4)
                          if abs(step * m9_pitch) + STRAP["M9"]["width"] / 2 <= PAD_SIZE / 2]
                found[net].extend((round(strap, 3), round(y, 3)) for strap in straps)
                x += PAD_PITCH
            y += PAD_PITCH
    return found


# Writers

def write_make(path, die, core, args):
    lines = [f"# Generated by flow/floorplan.py from {args.netlist}",
             f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}",
             f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}"]
    path.write_text("\n".join(lines) + "\n")


def write_macros(path, places, receive, keepout, channels, row, gap, fences, args):
    line_rows = "\n".join(f"    {{{band} {line} {side}}} {{{x:.3f} {y:.3f} {orient}}}"
                          for (band, line, side), (x, y, orient) in sorted(places.items()))
    receive_rows = "\n".join(f"    {port} {{{x:.3f} {y:.3f} {orient}}}" for port, (x, y, orient) in sorted(receive.items()))
    channel_rows = "\n".join(f"    {{{' '.join(f'{v:.3f}' for v in box)}}}" for box in channels)
    keepout_box = " ".join(f"{v:.3f}" for v in keepout)
    gap_box = " ".join(f"{v:.3f}" for v in gap)

    def tcl_glob(pattern):
        return "{" + pattern.replace("[", "\\[").replace("]", "\\]") + "}"

    def tcl_boxes(boxes):
        return " ".join("{" + " ".join(f"{v:.3f}" for v in box) + "}" for box in boxes)

    region_rows = "\n".join(
        f"    {name} {{{tcl_boxes(fences[name])}}} {{{' '.join(tcl_glob(p) for p in patterns)}}}"
        for name, patterns in REGIONS)
    expected = len(places) + len(receive)
    text = f"""# Generated by flow/floorplan.py from {args.netlist}

set block [ord::get_db_block]

# Line buffers by band, line and side
set line_places {{
{line_rows}
}}

# Receive buffers by die port
set receive_places {{
{receive_rows}
}}

set placed 0
foreach inst [$block getInsts] {{
    set master [[$inst getMaster] getName]
    regsub -all {{\\\\}} [$inst getName] {{}} name
    if {{$master eq "{LINE_RAM}"
        && [regexp {{g_band\\[(\\d)\\][./]g_line\\[(\\d)\\][./]u_(even|odd)[./]u_sram$}} $name -> band line side]}} {{
        lassign [dict get $line_places [list $band $line $side]] x y orient
    }} elseif {{$master eq "{RECEIVE_RAM}"
        && [regexp {{g_port\\[(\\d)\\][./]u_die_port[./]u_receive_ram[./]u_sram$}} $name -> port]}} {{
        lassign [dict get $receive_places $port] x y orient
    }} elseif {{[[$inst getMaster] isBlock]}} {{
        error "floorplan: macro [$inst getName] ($master) has no place"
    }} else {{
        continue
    }}
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr placed
}}
if {{$placed != {expected}}} {{
    error "floorplan: placed $placed macros, expected {expected}"
}}

proc database_box {{box}} {{
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value $box {{expr {{round($value * $dbu)}}}}
}}

# Tapcell cuts rows around macros only, so rows under or touching a blockage are cut here, or taps
# land in it and its edge rails lose their grid.
proc cut_rows_under {{box}} {{
    set block [ord::get_db_block]
    lassign $box x0 y0 x1 y1
    foreach row [$block getRows] {{
        set bounds [$row getBBox]
        if {{[$bounds yMax] < $y0 || [$bounds yMin] > $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1}} {{
            continue
        }}
        set name [$row getName]
        set site [$row getSite]
        set step [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        set orient [$row getOrient]
        set sites [$row getSiteCount]
        odb::dbRow_destroy $row
        set west [expr {{max(0, ($x0 - $origin_x) / $step)}}]
        if {{$west > 0}} {{
            odb::dbRow_create $block ${{name}}_west $site $origin_x $origin_y $orient HORIZONTAL $west $step
        }}
        set skip [expr {{min($sites, ($x1 - $origin_x + $step - 1) / $step)}}]
        if {{$skip < $sites}} {{
            odb::dbRow_create $block ${{name}}_east $site [expr {{$origin_x + $skip * $step}}] $origin_y \
                $orient HORIZONTAL [expr {{$sites - $skip}}] $step
        }}
    }}
}}

# Thermal monitor keep-out
set keepout [database_box {{{keepout_box}}}]
odb::dbBlockage_create $block {{*}}$keepout
cut_rows_under $keepout
foreach layer {{M1 M2 M3 M4 M5 M6 M7}} {{
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {{*}}$keepout
}}

# Routing channels inside the line units
foreach box {{
{channel_rows}
}} {{
    set channel [database_box $box]
    odb::dbBlockage_create $block {{*}}$channel
    cut_rows_under $channel
}}

# Rows in the gap around the keep-out
# Logic placed here can route east and west only on M6, between macros that block M1 to M4 and a
# keep-out that blocks up to M7. Global placement keeps out of a soft blockage, while the clock
# trunk and the reset and scan_en trees can still put their buffers in these rows.
[odb::dbBlockage_create $block {{*}}[database_box {{{gap_box}}}]] setSoft

# Placement regions
# Name, boxes and the members' instance names, with every level joined by a dot. The first region
# whose pattern matches takes the cell.
set regions {{
{region_rows}
}}
proc region_of {{regions name}} {{
    foreach {{region boxes patterns}} $regions {{
        foreach pattern $patterns {{
            if {{[string match $pattern $name]}} {{
                return $region
            }}
        }}
    }}
    return ""
}}
set groups {{}}
foreach {{name boxes patterns}} $regions {{
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {{
        odb::dbBox_create $region {{*}}[database_box $box]
    }}
    dict set groups $name [odb::dbGroup_create $region $name]
}}
foreach inst [$block getInsts] {{
    if {{[[$inst getMaster] isBlock]}} {{
        continue
    }}
    set region [region_of $regions [string map {{\\\\ "" / .}} [$inst getName]]]
    if {{$region ne ""}} {{
        [dict get $groups $region] addInst $inst
    }}
}}

# Cells of no unit, by the regions of the cells that they share nets with, in rounds: first small
# nets only, then all. What is left, such as the scan outputs' stand-ins, joins the largest region.
set free [lmap inst [$block getInsts] {{
    expr {{[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] ? $inst : [continue]}}
}}]
foreach pin_limit {{{NEIGHBOUR_NET_PINS} 1000000}} {{
    while {{[llength $free]}} {{
        set left {{}}
        foreach inst $free {{
            set votes [dict create]
            foreach iterm [$inst getITerms] {{
                set net [$iterm getNet]
                if {{$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $pin_limit}} {{
                    continue
                }}
                foreach other [$net getITerms] {{
                    set group [[$other getInst] getGroup]
                    if {{$group ne "NULL"}} {{
                        dict incr votes [$group getName]
                    }}
                }}
            }}
            if {{[dict size $votes]}} {{
                [dict get $groups [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]] addInst $inst
            }} else {{
                lappend left $inst
            }}
        }}
        if {{[llength $left] == [llength $free]}} {{
            break
        }}
        set free $left
    }}
}}
if {{[llength $free]}} {{
    set largest ""
    dict for {{name group}} $groups {{
        if {{$largest eq "" || [llength [$group getInsts]] > [llength [$largest getInsts]]}} {{
            set largest $group
        }}
    }}
    puts "Regions: [llength $free] cells share no net with a region and join [$largest getName]"
    foreach inst $free {{
        $largest addInst $inst
    }}
}}

# Logic at the row's edge
# A cell that the rules above leave on one side while most of its nets lead to the other moves
# over, as long as that takes more nets off the row than it puts on. Registers stay where their
# unit is, and the pixel domain stays whole.
proc strip_of {{inst}} {{
    set group [$inst getGroup]
    if {{$group eq "NULL"}} {{
        return ""
    }}
    set name [$group getName]
    return [expr {{[string match north* $name] ? "north" : $name eq "south" ? "south" : ""}}]
}}
set moved 0
for {{set round 0}} {{$round < 8}} {{incr round}} {{
    set changed 0
    foreach inst [$block getInsts] {{
        set master [$inst getMaster]
        if {{[$master isBlock] || [$master isSequential]}} {{
            continue
        }}
        set here [strip_of $inst]
        if {{$here eq ""}} {{
            continue
        }}
        set there [expr {{$here eq "north" ? "south" : "north"}}]
        set gain 0
        foreach iterm [$inst getITerms] {{
            set net [$iterm getNet]
            if {{$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > {NEIGHBOUR_NET_PINS}}} {{
                continue
            }}
            set sides {{}}
            foreach other [$net getITerms] {{
                if {{[$other getInst] ne $inst}} {{
                    dict set sides [strip_of [$other getInst]] 1
                }}
            }}
            foreach port [$net getBTerms] {{
                dict set sides [expr {{[string match die* [$port getName]] ? "north" : "south"}}] 1
            }}
            if {{[dict exists $sides $there] && ![dict exists $sides $here]}} {{
                incr gain
            }} elseif {{[dict exists $sides $here] && ![dict exists $sides $there]}} {{
                incr gain -1
            }}
        }}
        if {{$gain > 0}} {{
            [$inst getGroup] removeInst $inst
            [dict get $groups $there] addInst $inst
            incr changed
        }}
    }}
    incr moved $changed
    if {{!$changed}} {{
        break
    }}
}}
puts "Regions: $moved cells moved to the side of their nets"

# Logic of scanout that feeds only the north strip
# Scanout's walk and address registers stand north, and the logic whose every load is there goes
# with them, so that a path does not cross the row twice in one cycle.
set pulled 0
set north [dict get $groups north]
while {{1}} {{
    set changed 0
    foreach inst [[dict get $groups south] getInsts] {{
        if {{[[$inst getMaster] isSequential]
            || ![string match u_scanout.* [string map {{\\\\ "" / .}} [$inst getName]]]}} {{
            continue
        }}
        set loads 0
        set elsewhere 0
        foreach iterm [$inst getITerms] {{
            set net [$iterm getNet]
            if {{![$iterm isOutputSignal] || $net eq "NULL"}} {{
                continue
            }}
            foreach other [$net getITerms] {{
                if {{[$other getInst] eq $inst}} {{
                    continue
                }}
                incr loads
                if {{[strip_of [$other getInst]] ne "north"}} {{
                    incr elsewhere
                }}
            }}
            if {{[llength [$net getBTerms]]}} {{
                incr elsewhere
            }}
        }}
        if {{$loads && !$elsewhere}} {{
            [dict get $groups south] removeInst $inst
            $north addInst $inst
            incr changed
        }}
    }}
    incr pulled $changed
    if {{!$changed}} {{
        break
    }}
}}
puts "Regions: $pulled cells of scanout that feed only the north strip join it"

dict for {{name group}} $groups {{
    set count [llength [$group getInsts]]
    if {{!$count}} {{
        error "floorplan: region $name has no cells"
    }}
    puts "Region $name: $count cells"
}}
"""
    path.write_text(text)


def write_geometry(path, row, keepout, gap, args):
    def box(values):
        return " ".join(f"{value:.3f}" for value in values)

    path.write_text(f"""# Generated by flow/floorplan.py from {args.netlist}
set ::floorplan_row {{{box(row)}}}
set ::floorplan_keepout {{{box(keepout)}}}
set ::floorplan_gap {{{box(gap)}}}
""")


def write_pins(path, regions, args):
    lines = [f"# Generated by flow/floorplan.py from {args.netlist}", ""]
    for patterns, edge, (low, high) in regions:
        lines.append(f"set_io_pin_constraint -region {edge}:{low:.3f}-{high:.3f} -pin_names [get_ports {{{patterns}}}]")
    path.write_text("\n".join(lines) + "\n")


def write_pdn(path, core, m9_pitch, budget, args):
    m5, m6, m7 = (STRAP[layer] for layer in ("M5", "M6", "M7"))
    width = STRAP["M9"]["width"]
    # pdngen's offset places the centre of a set's first strap, from the core's edge.
    m9_offset = (PAD_OFFSET - core[0]) % m9_pitch
    m8_lines = []
    for band in budget:
        pitch, count, offset, _ = m8_straps(core, band)
        m8_lines.append(f"# {band['name']}")
        m8_lines.append(f"add_pdn_stripe -grid core -layer M8 -width {width} -spacing {snap(pitch / 2 - width, 0.001, math.floor):.3f} "
                        f"-pitch {pitch:.3f} -offset {offset:.3f} -number_of_straps {count} -starts_with POWER")
    m8 = "\n".join(m8_lines)
    text = f"""# Generated by flow/floorplan.py from {args.netlist}

# Global connections
add_global_connection -net VDD -pin_pattern {{^VDD$}} -power
add_global_connection -net VSS -pin_pattern {{^VSS$}} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width {RAIL_WIDTH} -followpins
add_pdn_stripe -grid core -layer M2 -width {RAIL_WIDTH} -followpins
add_pdn_stripe -grid core -layer M5 -width {m5['width']} -spacing {m5['spacing']} -pitch {m5['pitch']} -offset 0.300
add_pdn_stripe -grid core -layer M6 -width {m6['width']} -spacing {m6['spacing']} -pitch {m6['pitch']} -offset 0.513
add_pdn_stripe -grid core -layer M7 -width {m7['width']} -spacing {m7['spacing']} -pitch {m7['pitch']} -offset 2.000

# M8 by band, denser where the logic is
{m8}

# M9 under the bump array, {m9_pitch:.3f} um a rail so that each pad has its own rail's straps under it
add_pdn_stripe -grid core -layer M9 -width {width} -spacing {snap(m9_pitch / 2 - width, 0.001, math.floor):.3f} -pitch {m9_pitch:.3f} -offset {m9_offset:.3f} -starts_with POWER

add_pdn_connect -grid core -layers {{M1 M2}}
add_pdn_connect -grid core -layers {{M2 M5}}
add_pdn_connect -grid core -layers {{M5 M6}}
add_pdn_connect -grid core -layers {{M6 M7}} -cut_pitch {V6_CUT_PITCH}
add_pdn_connect -grid core -layers {{M7 M8}}
add_pdn_connect -grid core -layers {{M8 M9}} -cut_pitch {V8_CUT_PITCH}

# SRAM supply stripes on M4, reached from the core grid's M5 straps
define_pdn_grid -name sram -macro -cells {{{LINE_RAM} {RECEIVE_RAM}}} -halo {{1.0 1.0 1.0 1.0}} -voltage_domains CORE
add_pdn_connect -grid sram -layers {{M4 M5}}
add_pdn_connect -grid sram -layers {{M6 M7}} -cut_pitch {V6_CUT_PITCH}
"""
    path.write_text(text)


def write_sources(path, feeds, args):
    lines = ["# Generated by flow/floorplan.py (make floorplan); the floorplan check compares this copy",
             f"# Feed points on the M9 straps under the {PAD_SIZE:g} um pads of the parent's bump array",
             "[power.sources]"]
    for net, points in feeds.items():
        body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"{net} = [{body}]")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the cell area")
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--cell-area", type=float, help="cell area in um2, in place of the netlist's")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    args = parser.parse_args()

    lefs = sorted(Path(args.platform, "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [Path(args.platform, "lef", f"{name}.lef") for name in (LINE_RAM, RECEIVE_RAM)]
    sizes = lef_sizes(lefs)
    counts = netlist_cells(args.netlist)
    line_count, receive_count = counts.get(LINE_RAM, 0), counts.get(RECEIVE_RAM, 0)
    if (line_count, receive_count) != (16, 4):
        sys.exit(f"floorplan.py: the netlist has {line_count} {LINE_RAM} and {receive_count} {RECEIVE_RAM}, not 16 and 4")
    line_size, receive_size = sizes[LINE_RAM][:2], sizes[RECEIVE_RAM][:2]
    macro_um2 = 16 * line_size[0] * line_size[1] + 4 * receive_size[0] * receive_size[1]
    cell_um2 = args.cell_area if args.cell_area else cell_area(counts, sizes)

    die, core = outline()
    keepout, row, places, channels, gap = macro_row(die, core, line_size)
    receive = receive_buffers(core, receive_size)
    fences = region_boxes(core, row)
    regions = pin_regions(die, row, keepout)
    m9_pitch, budget, drops = plan_grid(core, row, receive, sizes, die)
    feeds = pads(die, m9_pitch)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_make(out / "floorplan.mk", die, core, args)
    write_macros(out / "macros.tcl", places, receive, keepout, channels, row, gap, fences, args)
    write_pins(out / "pins.tcl", regions, args)
    write_geometry(out / "geometry.tcl", row, keepout, gap, args)
    write_pdn(out / "pdn.tcl", core, m9_pitch, budget, args)
    write_sources(out / "power_sources.toml", feeds, args)

    core_um2 = (core[2] - core[0]) * (core[3] - core[1])
    west = [box[2] - box[0] for box in channels[:UNITS_WEST]]
    east = [box[2] - box[0] for box in channels[UNITS_WEST:]]
    print(f"cells {cell_um2:.0f} um2, macros {macro_um2:.0f} um2, "
          f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, utilization {100 * (cell_um2 + macro_um2) / core_um2:.1f}%")
    print(f"strips: south {row[1] - core[1]:.1f} um, north {core[3] - row[3]:.1f} um; "
          f"channels {min(west):.2f} um west, {min(east):.2f} um east")
    print(f"keep-out {keepout}, gap {gap[2] - gap[0]:.2f} um from x {gap[0]:.3f} to {gap[2]:.3f}")
    for name, boxes in fences.items():
        print(f"region {name}: " + ", ".join(f"{b[2] - b[0]:.1f} x {b[3] - b[1]:.1f} um at ({b[0]:.3f}, {b[1]:.3f})"
                                             for b in boxes))
    for net, result in drops.items():
        regions_text = ", ".join(f"{name} {100 * value / SUPPLY:.2f}% at {result['regions'][name + ' at']}"
                                 for name, value in result["regions"].items() if not name.endswith(" at"))
        points_text = ", ".join(f"{100 * value / SUPPLY:.2f}%" for _, value in sorted(result["receive"].items()))
        print(f"drop {net}: {regions_text}; at the receive buffers {points_text}")
    print("grid M8 pitch " + ", ".join(f"{band['name']} {band['pitch']:.2f} um" for band in budget))
    die_pins = sum(high - low for pattern, edge, (low, high) in regions if pattern.startswith("die"))
    pitches = {layer: 2 * TRACK_PITCH[layer] for layer in ("M4", "M6")}
    capacity = sum(die_pins / pitch for pitch in pitches.values())
    print(f"die-port edge {die_pins:.1f} um, every second track of " + " and ".join(
        f"{layer} ({pitch:.3f} um)" for layer, pitch in pitches.items()) + f": {capacity:.0f} pin places for {DIE_PORT_PINS}")
    band = receive[0][1] - row[3] - MACRO_HALO
    over = sizes[RECEIVE_RAM][1]
    below_tracks = {layer: band / TRACK_PITCH[layer] for layer in ("M2", "M4", "M6")}
    over_tracks = over / TRACK_PITCH["M6"]
    columns = [receive[port + 1][0] - receive[port][0] - sizes[RECEIVE_RAM][0] for port in RECEIVE_PORTS[:-1]]
    print(f"receive buffers at x " + ", ".join(f"{x:.3f}" for x, _, _ in receive.values())
          + f", y {receive[0][1]:.3f}; register columns {receive[0][0] - core[0]:.1f} and "
          + ", ".join(f"{width:.1f}" for width in columns) + " um")
    print(f"horizontal tracks under the receive buffers ({band:.1f} um of rows): "
          + ", ".join(f"{layer} {count:.0f}" for layer, count in below_tracks.items())
          + f"; over the buffers M6 {over_tracks:.0f}")
    # Demand east past each buffer: the die-port pins that face the buffer's height but belong to a
    # port further east, spread evenly over their port's part of the edge, and the read data of the
    # buffer itself and those west of it on its way to the dispatcher. Over the buffer only M6 is
    # free; the rest must take the register column west of it or the corridor under it.
    port_pins = DIE_PORT_PINS / len(RECEIVE_PORTS)
    read_bits = 256
    demand = []
    for buffer in RECEIVE_PORTS:
        low, high = receive[buffer][1], receive[buffer][1] + over
        facing = 0.0
        for port, (pattern, edge, (pin_low, pin_high)) in enumerate(regions[:len(RECEIVE_PORTS)]):
            if port > buffer:
                facing += port_pins * max(0.0, min(high, pin_high) - max(low, pin_low)) / (pin_high - pin_low)
        demand.append((facing, (buffer + 1) * read_bits))
    print("demand east past each receive buffer, facing pins of ports further east + read data: "
          + ", ".join(f"{buffer} {facing:.0f} + {read}" for buffer, (facing, read) in enumerate(demand))
          + f"; tracks M6 {over_tracks:.0f} over, corridor {sum(below_tracks.values()):.0f}")
    print(f"grid M9 pitch {m9_pitch:.3f} um, {sum(len(points) for points in feeds.values())} feed points")


if __name__ == "__main__":
    main()
