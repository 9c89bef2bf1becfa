#!/usr/bin/env python3
"""Checks of the hand-off views against the final layout, its own timing and sign-off."""

import argparse
import json
import math
import re
import sys

# Liberty arcs against the block's own timing, in ps. The view prints two decimals, and its late
# output delays come back from derated paths with the derates divided out, which on the reference
# layout left them up to 0.5 ps from the underated arrival.
LIBERTY_TOLERANCE = 1.0

# Slack against sign-off's, in ps
SLACK_TOLERANCE = 1.0


def fail(messages, label):
    for message in messages[:20]:
        print(f"FAIL {label}: {message}")
    if len(messages) > 20:
        print(f"FAIL {label}: ... and {len(messages) - 20} more")
    return 1


# Pins of the abstract and of the final DEF

def def_pins(path):
    """Die box and {pin: (layer, x, y)} of the signal pins in the PINS section of a DEF."""
    die = None
    pins = {}
    supplies = set()
    name = layer = None
    with open(path) as handle:
        for line in handle:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("PINS"):
                break
        for line in handle:
            if line.startswith("END PINS"):
                break
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                name, layer = start.group(1).replace("\\", ""), None
            if name and re.search(r"\+ USE (POWER|GROUND)", line):
                supplies.add(name)
            found = re.search(r"\+ LAYER (\S+)", line)
            if found and layer is None:
                layer = found.group(1)
            found = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
            if found and name:
                pins[name] = (layer, int(found.group(1)), int(found.group(2)))
    for name in supplies:
        pins.pop(name, None)
    if die is None or not pins:
        raise ValueError(f"{path}: no DIEAREA or no PINS")
    return die, pins


def lef_pins(path):
    """Units, die size and {pin: (layer, x, y)} of the signal pins, at the centre of each pin's
    first shape."""
    pins = {}
    supplies = set()
    units = 1000
    size = None
    name = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DATABASE" and words[1] == "MICRONS":
                units = int(float(words[2]))
            elif words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name, layer = words[1].replace("\\", ""), None
            elif words[0] == "USE" and name and words[1] in ("POWER", "GROUND"):
                supplies.add(name)
            elif words[0] == "LAYER" and name:
                layer = words[1]
            elif words[0] == "RECT" and name and name not in pins:
                x1, y1, x2, y2 = (float(w) for w in words[1:5])
                pins[name] = (layer, (x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    for name in supplies:
        pins.pop(name, None)
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no PIN")
    return units, size, pins


def edge(x, y, width, height):
    """Nearest die edge of a point, with its position along the edge."""
    gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
    side = min(gaps, key=gaps.get)
    return side, (y if side in ("west", "east") else x)


def check_pins(arguments):
    die, placed = def_pins(arguments.def_file)
    units, size, drawn = lef_pins(arguments.lef)
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    faults = []
    if abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
        faults.append(f"abstract is {size[0]} x {size[1]} um, the die {width} x {height} um")
    signal = drawn
    for name in sorted(set(placed) - set(signal)):
        faults.append(f"{name} is in the DEF, not in the abstract")
    for name in sorted(set(signal) - set(placed)):
        faults.append(f"{name} is in the abstract, not in the DEF")
    sides = {"def": {}, "lef": {}}
    for name in sorted(set(placed) & set(signal)):
        def_layer, x, y = placed[name]
        lef_layer, lx, ly = signal[name]
        def_side, def_at = edge((x - die[0]) / units, (y - die[1]) / units, width, height)
        lef_side, lef_at = edge(lx, ly, width, height)
        if def_layer != lef_layer:
            faults.append(f"{name} on {lef_layer} in the abstract, {def_layer} in the DEF")
        if def_side != lef_side:
            faults.append(f"{name} on the {lef_side} edge in the abstract, {def_side} in the DEF")
        sides["def"].setdefault(def_side, []).append((def_at, name))
        sides["lef"].setdefault(lef_side, []).append((lef_at, name))
    orders = {}
    for view, by_side in sides.items():
        for side, points in by_side.items():
            orders[(view, side)] = [name for _, name in sorted(points)]
    for side in sorted(sides["def"]):
        def_order = orders[("def", side)]
        lef_order = orders.get(("lef", side), [])
        if def_order != lef_order:
            at = next((i for i, (a, b) in enumerate(zip(def_order, lef_order)) if a != b),
                      min(len(def_order), len(lef_order)))
            shown = lef_order[at] if at < len(lef_order) else "nothing"
            faults.append(f"{side} edge order differs at place {at}: "
                          f"{def_order[at] if at < len(def_order) else 'nothing'} in the DEF, {shown} in the abstract")
    if faults:
        return fail(faults, "pins")
    counts = ", ".join(f"{side} {len(sides['def'][side])}" for side in sorted(sides["def"]))
    print(f"PASS pins: {len(placed)} pins on the same edge, layer and order ({counts})")
    return 0


# Liberty view against the block's own timing

def braced(text, start):
    """End of the group whose opening brace is at or after start."""
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(v) for v in re.split(r"[,\s\\\"]+", text) if v]


def liberty_pins(path):
    """{pin: {"capacitance": c, "arcs": [arc]}}; each arc holds its type, clock, early flag and
    each table's first value with the first index points of its template."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    templates = {}
    for found in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        body = text[found.end():braced(text, found.start())]
        templates[found.group(1)] = [numbers(index)[0] for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
    pins = {}
    for found in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        body = text[found.end():braced(text, found.start())]
        capacitance = re.search(r"\n\s*capacitance : ([-\d.eE+]+);", body)
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = body[timing.end():braced(body, timing.start())]
            arc = {
                "type": re.search(r"timing_type : (\w+);", group).group(1),
                "clock": (re.search(r'related_pin : "([^"]+)"', group) or [None, None])[1],
                "early": "sdf_cond" in group,
                "tables": {},
            }
            for table in re.finditer(r'(\w+)\((\w+)\)\s*\{\s*values\("([^"]*)"', group):
                arc["tables"][table.group(1)] = (numbers(table.group(3))[0], templates.get(table.group(2), []))
            arcs.append(arc)
        pins[found.group(1)] = {"capacitance": float(capacitance.group(1)) if capacitance else None,
                                "arcs": arcs}
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def own_timing(path):
    ports, underated, periods, trees = {}, {}, {}, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if words[0] == "port":
                ports[words[1]] = [words[2]] + [float(w) for w in words[3:]]
            elif words[0] == "underated":
                underated[words[1]] = [float(w) for w in words[3:]]
            elif words[0] == "period":
                periods[words[1]] = float(words[2])
            elif words[0] == "tree":
                trees[(words[1], words[2])] = (float(words[3]), float(words[4]))
    if not ports or not periods or not trees:
        raise ValueError(f"{path}: no ports, periods or clock trees")
    return ports, underated, periods, trees


def bounded_ports(sdc):
    """Ports that start a set_max_delay in the stand-alone SDC."""
    with open(sdc) as handle:
        text = handle.read().replace("\\\n", " ")
    found = set()
    for line in text.splitlines():
        if line.startswith("set_max_delay"):
            source = re.search(r"-from \[get_ports \{([^}]*)\}\]", line)
            if source:
                found.update(source.group(1).split())
    return found


def check_liberty(arguments):
    pins = liberty_pins(arguments.lib)
    ports, underated, periods, trees = own_timing(arguments.own)
    bounded = bounded_ports(arguments.sdc)
    faults = []
    compared = 0
    worst = (0.0, "")

    # The block was timed with ideal slews and no load on its outputs, so each table is read at
    # its first point: zero slew, and for outputs the pin's own capacitance, which the view
    # rounds apart from that point by a few aF. Input setup has no load index, and both the view
    # and the port table take it with every output loaded to its limit.
    def compare(label, view, own, template, firsts):
        nonlocal compared, worst
        if any(abs(point - first) > 0.05 for point, first in zip(template, firsts)):
            faults.append(f"{label}: table starts at {template[:len(firsts)]}, not at {firsts}")
            return
        if not math.isfinite(own):
            faults.append(f"{label}: {view:.2f} in the view, no such path in the block")
            return
        compared += 1
        gap = view - own
        if abs(gap) > abs(worst[0]):
            worst = (gap, label)
        if abs(gap) > LIBERTY_TOLERANCE:
            faults.append(f"{label}: {view:.2f} ps in the view, {own:.2f} ps in the block")

    for name in sorted(set(ports) - set(pins)):
        faults.append(f"port {name} has no pin in the view")
    for name, pin in sorted(pins.items()):
        if name not in ports:
            faults.append(f"pin {name} is no port of the netlist")
            continue
        direction, max_rise, max_fall, min_rise, min_fall, *slacks = ports[name]
        slack_max = {"rise": slacks[0], "fall": slacks[1]}
        slack_min = {"rise": slacks[2], "fall": slacks[3]}
        arrival_max = {"rise": max_rise, "fall": max_fall}
        arrival_min = {"rise": min_rise, "fall": min_fall}
        for arc in pin["arcs"]:
            kind = arc["type"]
            if kind in ("min_pulse_width", "minimum_period"):
                continue
            if name in bounded and kind in ("setup_rising", "hold_rising"):
                continue
            for table, (view, template) in arc["tables"].items():
                edge_name = "rise" if "rise" in table else "fall"
                label = f"{name} {kind}{' early' if arc['early'] else ''} {table}"
                if kind == "setup_rising":
                    own = periods[arc["clock"]] - arrival_max[edge_name] - slack_max[edge_name]
                    compare(label, view, own, template, [0.0, 0.0])
                elif kind == "hold_rising":
                    own = arrival_min[edge_name] - slack_min[edge_name]
                    compare(label, view, own, template, [0.0, 0.0])
                elif kind == "rising_edge" and table.startswith("cell_"):
                    late_rise, late_fall, early_rise, early_fall = underated[name]
                    own = {("rise", False): late_rise, ("fall", False): late_fall,
                           ("rise", True): early_rise, ("fall", True): early_fall}[(edge_name, arc["early"])]
                    compare(label, view, own, template, [0.0, pin["capacitance"]])
                elif kind in ("max_clock_tree_path", "min_clock_tree_path") and table.startswith("cell_"):
                    late, early = trees[(name, edge_name)]
                    own = late if kind.startswith("max") else early
                    if edge_name == "fall":
                        own -= periods[name] / 2
                    compare(label, view, own, template, [0.0])
                elif not table.endswith("transition"):
                    faults.append(f"{label}: an arc the check does not read")
    # Each timed port needs its arcs in the view
    for name, (direction, *values) in sorted(ports.items()):
        if name not in pins or name in periods:
            continue
        kinds = {arc["type"] for arc in pins[name]["arcs"]}
        slacks = values[4:]
        if direction == "input" and any(math.isfinite(s) for s in slacks[:2]) and "setup_rising" not in kinds:
            faults.append(f"{name} has setup in the block, none in the view")
        if direction == "input" and any(math.isfinite(s) for s in slacks[2:]) and "hold_rising" not in kinds:
            faults.append(f"{name} has hold in the block, none in the view")
        if direction == "output" and math.isfinite(values[0]) and "rising_edge" not in kinds:
            faults.append(f"{name} has a clocked output in the block, none in the view")
    if not compared:
        faults.append("no arc compared")
    if faults:
        return fail(faults, f"liberty {arguments.corner}")
    print(f"PASS liberty {arguments.corner}: {compared} table values within {LIBERTY_TOLERANCE} ps "
          f"of the block's own timing, widest {worst[0]:+.2f} ps at {worst[1]}"
          f"{'; reset bounds not compared: ' + ' '.join(sorted(bounded)) if bounded else ''}")
    return 0


# Stand-alone SDC against sign-off

def check_slack(arguments):
    with open(arguments.report) as handle:
        report = json.load(handle)
    items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
    faults = []
    lines = []
    for path in arguments.own:
        with open(path) as handle:
            header = handle.readline()
            found = re.search(r"/(\w+)_(\w+)\.sdc\t", header)
            if not found:
                raise ValueError(f"{path}: no mode and corner in its first line")
            mode, corner = found.groups()
            for line in handle:
                kind, slack, end = line.rstrip("\n").split("\t")
                key = f"{kind}/{mode}/{corner}"
                if key not in items:
                    faults.append(f"sign-off's report has no item {key}")
                    continue
                signed = re.match(r"\s*(-?[\d.eE+-]+) ns", items[key]["text"])
                if not signed:
                    faults.append(f"item {key} reads '{items[key]['text']}'")
                    continue
                theirs = float(signed.group(1)) * 1000.0
                # The item rounds to five digits. Where sign-off gives the same slack as a
                # figure too, the figure's finer value is taken.
                figure = report["figures"].get(f"{kind}_slack_{mode}_{corner}_ns")
                if figure is not None and abs(figure * 1000.0 - theirs) < 0.5:
                    theirs = figure * 1000.0
                ours = float(slack)
                gap = ours - theirs
                lines.append(f"{key:<24} {ours:10.3f} {theirs:10.3f} {gap:+7.3f}  {end}")
                if abs(gap) > SLACK_TOLERANCE:
                    faults.append(f"{key}: {ours:.3f} ps with the stand-alone SDC, {theirs:.3f} ps at sign-off")
    print(f"{'check':<24} {'views':>10} {'sign-off':>10} {'gap':>7}  endpoint")
    print("\n".join(lines))
    if not lines:
        faults.append("nothing compared")
    if faults:
        return fail(faults, "slack")
    print(f"PASS slack: {len(lines)} worst slacks within {SLACK_TOLERANCE} ps of sign-off's")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="abstract pins against the final DEF")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    liberty = commands.add_parser("liberty", help="timing view against the block's own timing")
    liberty.add_argument("--lib", required=True)
    liberty.add_argument("--own", required=True, help="port table from scripts/views_timing.tcl")
    liberty.add_argument("--sdc", required=True, help="the stand-alone SDC the table was timed with")
    liberty.add_argument("--corner", required=True)
    slack = commands.add_parser("slack", help="worst slacks under the stand-alone SDC against sign-off")
    slack.add_argument("--report", required=True, help="sign-off's report.json")
    slack.add_argument("own", nargs="+", help="slack tables from scripts/views_timing.tcl")
    arguments = parser.parse_args()
    check = {"pins": check_pins, "liberty": check_liberty, "slack": check_slack}[arguments.command]
    try:
        return check(arguments)
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"FAIL {arguments.command}: cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
