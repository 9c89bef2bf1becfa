#!/usr/bin/env python3
"""Standard cells of a placed or routed DEF by origin and by unit, and the nets behind the largest
groups of repair buffers."""

import argparse
import collections
import glob
import os
import re
import sys

from unit_cells import unit_of, unit_rank

# Origins by instance name, first match wins. The flow names what it inserts by the step that did
# it, and the DEF marks those cells SOURCE TIMING; synthesis names are _N_ or the RTL's registers.
ORIGINS = [
    ("fill", r"^FILLER_"),
    ("taps and row ends", r"^(TAP_TAPCELL|PHY_EDGE_ROW)"),
    ("clock tree", r"^clkbuf_|^clkload"),
    ("macro clock leaves", r"^clock_mouth_"),
    ("scan enable root", r"^scan_enable_root"),
    ("port buffers", r"^(input|output)_?[A-Za-z0-9_]*\d+$"),
    ("hold repair", r"^hold\d+$"),
    ("setup repair, buffers", r"^rebuffer\d+$"),
    ("setup repair, rebuilt logic", r"^(remap|clone)\d+$"),
    ("design repair, slew and load", r"^(load_slew|split|fanout|max_cap)\d+$"),
    ("design repair, long wires", r"^wire\d+$"),
    ("design repair, ties", r"__\d+$"),
    ("synthesis", r"(^|\.)_\d+_$|\$_|^scan_si_tie$"),
]
ORIGIN_ORDER = [name for name, _ in ORIGINS] + ["other"]
REPAIR = {"hold repair", "setup repair, buffers", "design repair, slew and load", "design repair, long wires"}
NAMED_UNIT = {"synthesis", "design repair, ties"}
BUFFER = re.compile(r"^(BUF|HB|INV)")


class DefError(Exception):
    pass


def read_lefs(folder):
    """Size and output pins of every cell and macro of the kit"""
    cells = {}
    paths = [path for path in glob.glob(os.path.join(folder, "*.lef")) if "tech" not in os.path.basename(path)]
    if not paths:
        raise DefError(f"no cell LEF in {folder}")
    for path in paths:
        cell = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], {"area": 0.0, "outputs": set()})
            elif cell is not None and words[0] == "SIZE" and len(words) >= 4:
                cell["area"] = float(words[1]) * float(words[3])
            elif cell is not None and words[0] == "PIN":
                pin = words[1]
            elif cell is not None and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                cell["outputs"].add(pin)
    return cells


def read_def(path):
    """Components with their masters, and each net's connections"""
    if not os.path.isfile(path):
        raise DefError(f"no DEF {path}")
    components = {}
    nets = {}
    section = None
    net = None
    routing = False
    for line in open(path, errors="replace"):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            components[words[1].replace("\\", "")] = words[2]
        elif section == "NETS":
            if words[0] == "-":
                net = words[1].replace("\\", "")
                nets[net] = []
                routing = False
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if net is None or routing:
                continue
            head, plus, _ = line.partition("+")
            nets[net] += [(owner.replace("\\", ""), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            routing = bool(plus)
    if not components or not nets:
        raise DefError(f"no COMPONENTS or no NETS section in {path}")
    return components, nets


def origin_of(name):
    last = name.rsplit(".", 1)[-1] if not re.search(r"__\d+$", name) else name
    for origin, pattern in ORIGINS:
        if re.search(pattern, last if origin not in NAMED_UNIT else name):
            return origin
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "lef"))
    parser.add_argument("--nets", type=int, default=12, help="root nets to list")
    args = parser.parse_args()

    try:
        lefs = read_lefs(args.lef_dir)
        components, nets = read_def(args.def_file)
    except (OSError, DefError) as error:
        print(f"cell origins: {error}")
        return 1
    unknown = sorted({master for master in components.values() if master not in lefs})
    if unknown:
        print(f"cell origins: no LEF for {', '.join(unknown[:5])}")
        return 1

    # Drivers and loads
    driven = collections.defaultdict(list)
    driver_of = {}
    input_nets = collections.defaultdict(list)
    for net, pins in nets.items():
        for owner, pin in pins:
            if owner == "PIN":
                continue
            if pin in lefs[components[owner]]["outputs"]:
                driven[owner].append(net)
                driver_of[net] = (owner, pin)
            else:
                input_nets[owner].append(net)
    # A net that no cell drives is driven by its port.
    for net, pins in nets.items():
        ports = [pin for owner, pin in pins if owner == "PIN"]
        if net not in driver_of and ports:
            driver_of[net] = ("PIN", ports[0])

    origins = {name: origin_of(name) for name, master in components.items() if not master.startswith("fakeram")}
    macros = len(components) - len(origins)

    # Units: a cell without its unit in its name takes the unit of most of the ends it drives,
    # through buffers and the other unnamed cells.
    votes_of = {}

    def votes(name, trail=()):
        if name in votes_of:
            return votes_of[name]
        if name in trail:
            return collections.Counter()
        total = collections.Counter()
        for net in driven.get(name, []):
            for owner, _ in nets[net]:
                if owner == name:
                    continue
                if owner == "PIN":
                    total["ports"] += 1
                elif owner not in origins or origins[owner] in NAMED_UNIT:
                    total[unit_of(owner)] += 1
                else:
                    total.update(votes(owner, trail + (name,)))
        votes_of[name] = total
        return total

    sys.setrecursionlimit(100000)
    units = {}
    for name, origin in origins.items():
        if origin in ("fill", "taps and row ends"):
            units[name] = "rows"
        elif origin in NAMED_UNIT:
            units[name] = unit_of(name)
        else:
            counted = votes(name)
            units[name] = counted.most_common(1)[0][0] if counted else "unconnected"

    # Origins
    count = collections.Counter(origins.values())
    area = collections.Counter()
    for name, origin in origins.items():
        area[origin] += lefs[components[name]]["area"]
    cells = sum(count.values())
    logic = cells - count["fill"] - count["taps and row ends"]
    print(f"Standard cells of {args.def_file}: {cells} ({logic} without fill, taps and row ends), and {macros} macros")
    print()
    print(f"{'origin':30} {'cells':>8} {'share':>7} {'area um2':>10}")
    for origin in ORIGIN_ORDER:
        if count[origin]:
            share = f"{100.0 * count[origin] / logic:6.1f}%" if origin not in ("fill", "taps and row ends") else ""
            print(f"{origin:30} {count[origin]:8d} {share:>7} {area[origin]:10.1f}")
    others = [name for name, origin in origins.items() if origin == "other"]
    if others:
        print(f"other names, such as: {', '.join(sorted(others)[:5])}")

    # Units
    columns = [
        ("synthesis", {"synthesis"}),
        ("design", {"design repair, slew and load", "design repair, long wires", "design repair, ties"}),
        ("setup", {"setup repair, buffers", "setup repair, rebuilt logic"}),
        ("hold", {"hold repair"}),
        ("clock", {"clock tree", "macro clock leaves"}),
        ("own", {"scan enable root", "port buffers"}),
        ("other", {"other"}),
    ]
    table = collections.defaultdict(collections.Counter)
    for name, origin in origins.items():
        if units[name] == "rows":
            continue
        for column, members in columns:
            if origin in members:
                table[units[name]][column] += 1
    print()
    print(f"{'unit':18}" + "".join(f"{column:>10}" for column, _ in columns) + f"{'total':>10}")
    for unit in sorted(table, key=unit_rank):
        row = table[unit]
        print(f"{unit:18}" + "".join(f"{row[column]:10d}" for column, _ in columns) + f"{sum(row.values()):10d}")
    print(f"{'all':18}" + "".join(f"{sum(table[u][column] for u in table):10d}" for column, _ in columns) + f"{logic:10d}")

    # Root nets of the repair buffers: each buffer is traced up through other repair buffers to
    # the first net that a cell of another origin drives.
    def repair_buffer(name):
        return origins.get(name) in REPAIR and BUFFER.match(components[name])

    root_of = {}

    def root(name):
        if name in root_of:
            return root_of[name]
        seen = [name]
        current = name
        while True:
            sources = [net for net in input_nets[current] if net in driver_of]
            if not sources:
                found = None
                break
            net = sources[0]
            owner = driver_of[net][0]
            if not repair_buffer(owner) or owner in seen:
                found = net
                break
            if owner in root_of:
                found = root_of[owner]
                break
            seen.append(owner)
            current = owner
        for member in seen:
            root_of[member] = found
        return found

    groups = collections.defaultdict(lambda: collections.Counter())
    for name in origins:
        if repair_buffer(name):
            groups[root(name)][origins[name]] += 1
    buffered = sum(sum(group.values()) for group in groups.values())
    print()
    print(f"Repair buffers and inverters: {buffered} on {len(groups)} root nets")
    print(f"{'root net':32} {'driver':44} {'driver unit':16} {'buffers':>7} {'design':>6} {'setup':>5} "
          f"{'hold':>5} {'ends':>5}  units of the ends")
    ranked = sorted(groups.items(), key=lambda item: -sum(item[1].values()))
    for net, group in ranked[:args.nets]:
        owner, pin = driver_of.get(net, ("none", ""))
        if owner == "PIN":
            driver, home, ends = f"port {pin}", "ports", collections.Counter()
            for member, _ in nets[net]:
                if member != "PIN":
                    ends.update(votes(member) if member in origins and origins[member] not in NAMED_UNIT
                                else {unit_of(member): 1})
        elif owner == "none":
            driver, home, ends = "none", "", collections.Counter()
        else:
            driver, home, ends = f"{owner}/{pin}", units.get(owner, unit_of(owner)), votes(owner)
        spread = ", ".join(f"{unit} {number}" for unit, number in ends.most_common(3))
        design = sum(group[origin] for origin in ("design repair, slew and load", "design repair, long wires"))
        print(f"{str(net)[:32]:32} {driver[:44]:44} {home:16} {sum(group.values()):7d} {design:6d} "
              f"{group['setup repair, buffers']:5d} {group['hold repair']:5d} {sum(ends.values()):5d}  {spread}")

    # Buffers by where their root net runs: from a port, or from one unit into the ends of another
    flows = collections.Counter()
    for net, group in groups.items():
        owner, pin = driver_of.get(net, ("none", ""))
        if owner == "PIN":
            source = "ports"
            ends = collections.Counter()
            for member, _ in nets[net]:
                if member != "PIN":
                    ends.update(votes(member) if member in origins and origins[member] not in NAMED_UNIT
                                else {unit_of(member): 1})
        else:
            source = units.get(owner, unit_of(owner))
            ends = votes(owner) if owner != "none" else collections.Counter()
        target = ends.most_common(1)[0][0] if ends else "none"
        flows[(source, target)] += sum(group.values())
    kinds = collections.Counter()
    roots = collections.Counter()
    for net, group in groups.items():
        owner, pin = driver_of.get(net, ("none", ""))
        if owner == "PIN":
            kind = f"port {pin}" if pin == "scan_en" else "other ports"
        elif re.search(r"reset_(stage|sync)|rst", owner):
            kind = "resets"
        elif pin in ("Q", "QN"):
            kind = "register outputs"
        elif owner == "none":
            kind = "undriven"
        else:
            kind = "logic outputs"
        kinds[kind] += sum(group.values())
        roots[kind] += 1
    print()
    print("Repair buffers by the kind of root net:")
    for kind, number in kinds.most_common():
        print(f"  {kind:18} {number:6d} buffers on {roots[kind]:5d} nets")

    print()
    print("Repair buffers by the unit that drives the root net and the unit of most of its ends:")
    for (source, target), number in flows.most_common(args.nets):
        print(f"  {source:16} -> {target:16} {number:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
