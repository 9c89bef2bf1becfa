#!/usr/bin/env python3
"""Threshold mix and cell kinds of a placed or routed DEF; fails above the SLVT share limit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = {"taps": re.compile(r"^TAPCELL"), "fill": re.compile(r"^FILLER"), "decap": re.compile(r"^DECAP")}
BUFFER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
KINDS = ["logic", "buffers and inverters", "clock buffers", "taps", "fill", "decap"]

# The limit holds for the functional cells (logic, buffers, clock buffers). Taps, fill and decap are left out of the share,
# because fill added after routing would otherwise dilute it.
SLVT_LIMIT = 28.0


class DefError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise DefError(f"no {name} section")
    entries = [entry.strip() for entry in re.split(r";\s*\n", match[2]) if entry.strip().startswith("-")]
    if len(entries) != int(match[1]):
        raise DefError(f"{name} announces {match[1]} entries and holds {len(entries)}")
    return entries


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise DefError(f"no DEF {path}")
    text = path.read_text(errors="replace")
    if not re.search(r"^DESIGN\s+\S+", text, re.M) or not re.search(r"^END DESIGN", text, re.M):
        raise DefError("no DESIGN statement or no END DESIGN, so the file is not a whole DEF")
    components = {}
    for entry in section(text, "COMPONENTS"):
        head = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        if not head:
            raise DefError(f"unreadable component: {entry[:80]}")
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\b", entry) is not None
        components[head[1]] = (head[2], placed)
    nets = {}
    for entry in section(text, "NETS"):
        head = re.match(r"-\s+(\S+)", entry)
        connections = entry.split("+", 1)[0]
        nets[head[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    return components, nets


def clock_tree_cells(components, nets, ports):
    """Buffers, inverters and clock gates reached from the clock ports."""
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net
    found = set()
    queue = [net_of[("PIN", port)] for port in ports if ("PIN", port) in net_of]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for owner, pin in nets.get(net, []):
            if owner == "PIN" or owner not in components:
                continue
            master = components[owner][0]
            if BUFFER.match(master) and pin == "A":
                output = net_of.get((owner, "Y"))
            elif CLOCK_GATE.match(master) and pin == "CLK":
                output = net_of.get((owner, "GCLK"))
            else:
                continue
            found.add(owner)
            if output and output not in seen:
                seen.add(output)
                queue.append(output)
    return found, len(seen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT, help="percent of the functional cells")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "pix_clk"])
    args = parser.parse_args()

    try:
        components, nets = read_def(args.def_file)
    except (DefError, OSError) as error:
        print(f"FAIL cell mix: {args.def_file}: {error}")
        sys.exit(1)
    clock_cells, clock_nets = clock_tree_cells(components, nets, args.clocks)

    kinds = Counter()
    vt_all = Counter()
    vt_logic = Counter()
    macros = Counter()
    unplaced = 0
    for name, (master, placed) in components.items():
        vt = VT_SUFFIX.search(master)
        if not vt:
            macros[master] += 1
            continue
        unplaced += not placed
        kind = next((kind for kind, pattern in PHYSICAL.items() if pattern.match(master)), None)
        if kind is None:
            if name in clock_cells:
                kind = "clock buffers"
            elif BUFFER.match(master):
                kind = "buffers and inverters"
            else:
                kind = "logic"
            vt_logic[vt[1]] += 1
        kinds[kind] += 1
        vt_all[vt[1]] += 1

    standard = sum(vt_all.values())
    logic = sum(vt_logic.values())
    print(f"DEF {args.def_file}: {len(components)} components, {standard} standard cells, "
          f"{sum(macros.values())} macros, {unplaced} standard cells not placed")
    print(f"clock trees from {', '.join(args.clocks)}: {clock_nets} nets")
    print()
    print(f"{'kind':<24}{'cells':>9}")
    for kind in KINDS:
        print(f"{kind:<24}{kinds[kind]:>9}")
    for master, count in sorted(macros.items()):
        print(f"{master:<24}{count:>9}")
    print()
    print(f"{'threshold':<10}{'functional':>12}{'share':>8}{'all standard':>14}{'share':>8}")
    for vt in ("R", "L", "SL"):
        print(f"{VT_NAMES[vt]:<10}{vt_logic[vt]:>12}{100 * vt_logic[vt] / max(logic, 1):>7.1f}%"
              f"{vt_all[vt]:>14}{100 * vt_all[vt] / max(standard, 1):>7.1f}%")
    print()

    misses = []
    if not logic:
        misses.append("no standard cells with a threshold suffix")
    if unplaced:
        misses.append(f"{unplaced} standard cells are not placed")
    share = 100 * vt_logic["SL"] / max(logic, 1)
    if share > args.slvt_limit:
        misses.append(f"SLVT is {share:.1f}% of the functional cells, above the {args.slvt_limit:g}% limit")
    for miss in misses:
        print(f"FAIL cell mix: {miss}")
    if not misses:
        print(f"PASS cell mix: SLVT is {share:.1f}% of the functional cells (at most {args.slvt_limit:g}%)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
