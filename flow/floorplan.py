#!/usr/bin/env python3
"""Floorplan of the scanout assembler: outline, macro row, keep-out, placement regions, pins and power grid."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

import numpy as np

# Outline
ASPECT = 1.5
UTILIZATION = 0.62
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 1.08

# Macro row and keep-out
LINE_RAM = "fakeram7_2048x39"
RECEIVE_RAM = "fakeram7_64x256"
KEEPOUT = 20.0
KEEPOUT_X_FRACTION = 0.6
# The core clock trunk and the reset and scan_en trees climb between the two macro groups. With
# the groups ending at the keep-out's edges they could not pass it, so each group stops 3 um short
# of it: 2 um of row halo and 1 um of rows (18 sites) on either side, and M5 to M7 free beside it.
KEEPOUT_GAP = 26.0
ROW_WEST_MARGIN = 3.0
ROW_EAST_MARGIN = 3.0
SOUTH_STRIP = 48.0
UNITS_WEST = 5

# The even and odd macros of one line share their address, and a lane writes line (slot + lane) mod 4
# of whichever band its tile belongs to, so units (0, l) and (1, l) take the same crossbar data and
# differ only in their write enable. Standing them side by side keeps each line's 78-bit data and
# 11-bit address bus short. It also interleaves the filled band with the displayed one along the
# whole row, so writes and reads, and their supply current, spread evenly instead of heating one end.
UNIT_ORDER = [(0, 0), (1, 0), (0, 1), (1, 1), (0, 2), (1, 2), (0, 3), (1, 3)]

# Receive buffers, west end of each strip, lower port number to the west. The column in front of
# them holds both ports' pin registers, 646 scan flops of 0.36 um2 and the port buffers, about
# 380 um2 over the buffer's 46.8 um, which is 11 um of rows at 70%. The pins need its tracks too,
# and so do the hold cells of the inputs (one or more a bit): at 12 um, 1,179 nets had to leave the
# south column over 902 tracks and global routing failed there.
REGISTER_COLUMN = 18.0
RECEIVE_GAP = 50.0
RECEIVE_PORTS = {"north": (0, 1), "south": (2, 3)}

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
REGIONS = [
    ("north", ["g_lane[*].u_lane.*", "u_tile_dispatch.*", "u_request_gen.*", "u_fence_ctrl.*",
               "u_write_xbar.*", "u_config_regs.*", "u_scanout.read_address[*", "u_scanout.read_enable[*",
               "u_scanout.u_read_reset_stage.*",
               "u_display_port.u_vblank_sync.*", "u_pixel_fifo.u_write_peer_reset.*",
               "g_port[0].u_die_port.*", "g_port[1].u_die_port.*"]),
    ("pixel", ["u_display_port.*", "u_pix_reset_sync.*", "u_pixel_fifo.read_*", "u_pixel_fifo.u_read_peer_reset.*",
               "u_pixel_fifo.u_write_pointer_sync.*"]),
    ("south", ["g_port[2].u_die_port.*", "g_port[3].u_die_port.*", "u_scanout.*", "u_pixel_fifo.*",
               "u_core_reset_sync.*"]),
]
PIXEL_REGION = 50.0
MOUTH_BAND = 8.0
# Nets of more pins than this (resets, enables) say little about where a cell belongs.
NEIGHBOUR_NET_PINS = 32


# Pins
PIN_CLEARANCE = 1.0
CORNER_CLEARANCE = 1.0
MACRO_GRID = 0.048

# Power grid, with resistances in ohm per square and ohm per cut as sign-off takes them for the kit.
# The grid aims at 2% of static drop a rail, which leaves 1% of the 3% limit to what the estimate
# below leaves out.
SUPPLY = 0.70
DROP_TARGET = 0.02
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
M8_PITCHES = [6.4, 5.0]
M9_DIVISIONS = [3, 5, 7, 9]
V6_CUT_PITCH = 0.078
V8_CUT_PITCH = 0.114

# Bump array of the parent, one pad a rail every 50 um, the two rails staggered by half that
PAD_PITCH = 50.0
PAD_SIZE = 16.0
PAD_OFFSET = 25.0

# Power of the block at 1.35 GHz in W. The logic figure is the top of the estimate, and the north
# strip holds about three quarters of it. The SRAM figures are those of the static drop check.
LOGIC_POWER = 0.100
NORTH_SHARE = 0.75
MACRO_POWER = {LINE_RAM: 0.004, RECEIVE_RAM: 0.006}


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


def outline(cell_um2, macro_um2):
    core_area = (cell_um2 + macro_um2) / UTILIZATION
    core_width = snap(math.sqrt(core_area * ASPECT), SITE_WIDTH)
    core_height = snap(core_width / ASPECT, 2 * ROW_HEIGHT)
    die = (0.0, 0.0, core_width + 2 * CORE_MARGIN, core_height + 2 * CORE_MARGIN)
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)
    return die, core


def macro_row(die, core, line_size):
    die_width, die_height = die[2], die[3]
    ram_width, ram_height = line_size

    keepout_x = snap(KEEPOUT_X_FRACTION * die_width - KEEPOUT / 2, SITE_WIDTH)
    keepout_y = snap(die_height / 2 - KEEPOUT / 2, ROW_HEIGHT)
    keepout = (keepout_x, keepout_y, keepout_x + KEEPOUT, keepout_y + KEEPOUT)

    row_y = snap(core[1] + SOUTH_STRIP, MACRO_GRID)
    side = (KEEPOUT_GAP - KEEPOUT) / 2
    groups = [(ROW_WEST_MARGIN, keepout[0] - side, UNITS_WEST),
              (keepout[2] + side, die_width - ROW_EAST_MARGIN, len(UNIT_ORDER) - UNITS_WEST)]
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


def receive_buffers(core, row, receive_size):
    width, height = receive_size
    places = {}
    for strip, ports in RECEIVE_PORTS.items():
        y = snap(core[3] - height, MACRO_GRID, math.floor) if strip == "north" else snap(core[1], MACRO_GRID, math.ceil)
        for index, port in enumerate(ports):
            x = round(REGISTER_COLUMN + index * (width + RECEIVE_GAP), 3)
            places[port] = (x, y, "R0")
    return places


def region_boxes(core, row):
    """Boxes of each placement region; together they cover both strips."""
    pixel_west = core[2] - PIXEL_REGION
    band = row[1] - MOUTH_BAND
    boxes = {
        "north": [(core[0], row[3], core[2], core[3])],
        "pixel": [(pixel_west, core[1], core[2], band)],
        "south": [(core[0], core[1], pixel_west, row[1]), (pixel_west, band, core[2], row[1])],
    }
    return {name: [tuple(round(value, 3) for value in box) for box in group] for name, group in boxes.items()}


def pin_regions(die, row, keepout):
    top, bottom = die[3], die[1]
    north = (row[3] + PIN_CLEARANCE, top - CORNER_CLEARANCE)
    south = (bottom + CORNER_CLEARANCE, row[1] - PIN_CLEARANCE)

    def halves(span):
        middle = (span[0] + span[1]) / 2
        return (middle, span[1]), (span[0], middle)

    regions = []
    for port, span in zip(range(4), [*halves(north), *halves(south)]):
        regions.append((f"die{port}_*", "left", span))
    regions.append(("disp_*", "right", south))
    regions.append(("core_clk core_rst_n scan_en", "bottom", (keepout[0] - 30.0, keepout[2] + 30.0)))
    regions.append(("pix_clk pix_rst_n", "bottom", (keepout[2] + 30.0, die[2] - CORNER_CLEARANCE)))
    regions.append(("scan_in* scan_out*", "bottom", (die[0] + CORNER_CLEARANCE, die[2] - CORNER_CLEARANCE)))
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


def mesh_drop(current_density, m8_pitch, m9_pitch):
    """Worst drop of one rail's M8 and M9 straps in a periodic cell of one pad, fed at the pad's straps."""
    columns = round(PAD_PITCH / m9_pitch)
    rows = max(1, round(PAD_PITCH / m8_pitch))
    dx, dy = PAD_PITCH / columns, PAD_PITCH / rows
    across = SHEET["M8"] / STRAP["M8"]["width"] * dx
    along = SHEET["M9"] / STRAP["M9"]["width"] * dy
    nodes = columns * rows
    conductance = np.zeros((nodes, nodes))

    def node(column, row):
        return (column % columns) * rows + row % rows

    for column in range(columns):
        for row in range(rows):
            here = node(column, row)
            for there, ohm in ((node(column + 1, row), across), (node(column, row + 1), along)):
                if there == here:
                    continue
                conductance[here, here] += 1 / ohm
                conductance[there, there] += 1 / ohm
                conductance[here, there] -= 1 / ohm
                conductance[there, here] -= 1 / ohm
    load = np.full(nodes, current_density * dx * dy)
    fed = [node(column, 0) for column in range(columns)
           if min(column * dx, PAD_PITCH - column * dx) + STRAP["M9"]["width"] / 2 <= PAD_SIZE / 2]
    free = [index for index in range(nodes) if index not in fed]
    voltage = np.zeros(nodes)
    voltage[free] = np.linalg.solve(conductance[np.ix_(free, free)], load[free])
    return float(voltage.max())


def band_densities(die, row, core, sizes):
    """W/mm2 of the densest pad cell in each band: a receive buffer and the logic around it in the strips."""
    width = core[2] - core[0]
    north = (core[3] - row[3], NORTH_SHARE * LOGIC_POWER)
    south = (row[1] - core[1], (1 - NORTH_SHARE) * LOGIC_POWER)
    receive_area = sizes[RECEIVE_RAM][0] * sizes[RECEIVE_RAM][1]
    densities = {}
    for name, (height, power) in (("north", north), ("south", south)):
        logic = power / (width * height)
        cell = PAD_PITCH * min(PAD_PITCH, height)
        densities[name] = 1e6 * (MACRO_POWER[RECEIVE_RAM] + logic * (cell - receive_area)) / cell
    line_area = sizes[LINE_RAM][0] * sizes[LINE_RAM][1]
    densities["row"] = 1e6 * MACRO_POWER[LINE_RAM] / line_area
    return densities


def plan_grid(bands, densities):
    """M9 pitch for the densest band, then the sparsest M8 pitch that meets the target in each band."""
    target = DROP_TARGET * SUPPLY
    densest = max(densities.values()) * 1e-6 / SUPPLY
    for division in M9_DIVISIONS:
        m9_pitch = PAD_PITCH / division
        if any(mesh_drop(densest, pitch, m9_pitch) + lower_drop(densest, pitch) <= target
               for pitch in M8_PITCHES):
            break
    else:
        sys.exit("floorplan.py: no M9 pitch meets the drop target")
    budget = []
    for name, low, high in bands:
        current_density = densities[name] * 1e-6 / SUPPLY
        for pitch in M8_PITCHES:
            mesh = mesh_drop(current_density, pitch, m9_pitch)
            lower = lower_drop(current_density, pitch)
            if mesh + lower <= target:
                break
        else:
            sys.exit(f"floorplan.py: no M8 pitch meets the drop target in the {name} band")
        budget.append({"name": name, "low": low, "high": high, "pitch": pitch, "mesh": mesh, "lower": lower,
                       "density": densities[name]})
    return m9_pitch, budget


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

dict for {{name group}} $groups {{
    set count [llength [$group getInsts]]
    if {{!$count}} {{
        error "floorplan: region $name has no cells"
    }}
    puts "Region $name: $count cells"
}}
"""
    path.write_text(text)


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
        pitch = band["pitch"]
        count = max(1, int((band["high"] - band["low"]) / pitch))
        offset = band["low"] - core[1] + (band["high"] - band["low"] - (count - 1) * pitch - pitch / 2) / 2
        m8_lines.append(f"# {band['name']}: {band['density']:.2f} W/mm2, estimated drop "
                        f"{1000 * band['mesh']:.1f} mV in M8 and M9 and {1000 * band['lower']:.1f} mV below")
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

    die, core = outline(cell_um2, macro_um2)
    keepout, row, places, channels, gap = macro_row(die, core, line_size)
    receive = receive_buffers(core, row, receive_size)
    fences = region_boxes(core, row)
    regions = pin_regions(die, row, keepout)
    bands = [("south", core[1], row[1]), ("row", row[1], row[3]), ("north", row[3], core[3])]
    m9_pitch, budget = plan_grid(bands, band_densities(die, row, core, sizes))
    feeds = pads(die, m9_pitch)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_make(out / "floorplan.mk", die, core, args)
    write_macros(out / "macros.tcl", places, receive, keepout, channels, row, gap, fences, args)
    write_pins(out / "pins.tcl", regions, args)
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
    for band in budget:
        total = band["mesh"] + band["lower"]
        print(f"grid {band['name']} at {band['density']:.2f} W/mm2: M8 pitch {band['pitch']:.2f} um, drop {1000 * total:.1f} mV ({100 * total / SUPPLY:.2f}%)")
    print(f"grid M9 pitch {m9_pitch:.3f} um, {sum(len(points) for points in feeds.values())} feed points")


if __name__ == "__main__":
    main()
