#!/usr/bin/env python3
"""Write path check of a gate netlist: the line buffer inputs traced back to their registers."""

import argparse
import re
import sys
import time
from collections import Counter, deque

from gate_netlist import Netlist, NetlistError

MACRO = "fakeram7_2048x39"
UNITS = [(4 * band + line, f"g_band[{band}].g_line[{line}]") for band in range(2) for line in range(4)]
SIDES = {"u_even": 0, "u_odd": 39}
GROUPS = ("wd_in", "we_in", "addr_in", "ce_in")

LANE = "g_lane[{}].u_lane."
XBAR = "u_write_xbar."
SCANOUT = "u_scanout."

COMBINATIONAL = re.compile(r"^(BUF|HB\d|CKBUF|INV|CKINV|AND|NAND|OR|NOR|XOR|XNOR|AO|OA|A2O1A1|O2A1O1|MAJ|FA|HA)")
TIE = re.compile(r"^TIE(HI|LO)")

PROBLEMS = {
    "missing": "required registers not reached",
    "no start": "pin bits without a register behind them",
    "undriven": "undriven nets",
    "drivers": "nets with more than one driver",
    "unknown": "cells that are neither logic nor a register",
    "width": "pin groups of the wrong width",
}


def register_name(instance):
    return instance.split("$", 1)[0]


def registers_for(group, unit, bit, offset, lanes, places, address_bits):
    """Registers that must and that may start the paths into one pin bit, as (required, allowed).

    The crossbar's rotation, epoch gate and clear registers only steer or gate the lane's word, and
    the address and chip enable are shared with scanout's read registers, so these may start a path.
    """
    rotation = {f"{XBAR}rotation[{places * unit + lane}]" for lane in range(lanes)}
    if group == "wd_in":
        required = {f"{LANE.format(lane)}wr_data[{offset + bit}]" for lane in range(lanes)}
        return required, required | rotation
    if group == "addr_in":
        required = {f"{LANE.format(lane)}wr_address[{bit}]" for lane in range(lanes)}
        shared = {f"{XBAR}clear_address[{bit}]", f"{SCANOUT}read_address[{address_bits * unit + bit}]",
                  f"{SCANOUT}read_enable[{unit}]"}
        return required, required | rotation | shared

    required = {f"{LANE.format(lane)}wr_valid" for lane in range(lanes)}
    allowed = set(required) | {f"{XBAR}clearing"}
    for lane in range(lanes):
        prefix = LANE.format(lane)
        allowed |= {f"{prefix}wr_buffer", f"{prefix}wr_line[0]", f"{prefix}wr_line[1]", f"{XBAR}lane_writable[{lane}]"}
    if group == "ce_in":
        required.add(f"{SCANOUT}read_enable[{unit}]")
        allowed.add(f"{SCANOUT}read_enable[{unit}]")
    return required, allowed


class Cone:
    """Backward trace through combinational cells to registers, macros, ports and tie cells."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.kinds = {}

    def kind(self, master):
        if master not in self.kinds:
            pins = self.netlist.directions[master]
            if "INPUT" in (pins.get("CLK"), pins.get("clk")):
                self.kinds[master] = "register"
            elif TIE.match(master):
                self.kinds[master] = "tie"
            elif COMBINATIONAL.match(master):
                self.kinds[master] = "logic"
            else:
                self.kinds[master] = "unknown"
        return self.kinds[master]

    def trace(self, net):
        """Start points of a net as {name: (cells, depth)}, with problems found on the way."""
        netlist = self.netlist
        behind = {net: None}
        depth = {net: 0}
        starts = {}
        problems = []
        queue = deque([net])
        while queue:
            current = queue.popleft()
            drivers = netlist.drivers.get(current, [])
            if not drivers:
                problems.append(("undriven", f"net {current} has no driver"))
                continue
            if len(drivers) > 1:
                problems.append(("drivers", f"net {current} has {len(drivers)} drivers"))
            for owner, pin in drivers:
                if owner == "port":
                    starts.setdefault(f"port {pin}", (self._path(behind, current, None), depth[current]))
                    continue
                instance = netlist.instances[owner]
                kind = self.kind(instance.master)

                # Scan flops (SDFH) hold the scan mux inside the cell, so a register ends the
                # trace at its QN and its SI and SE pins are never reached.
                if kind == "register":
                    starts.setdefault(register_name(owner), (self._path(behind, current, owner), depth[current]))
                    continue
                if kind == "tie":
                    continue
                if kind == "unknown":
                    problems.append(("unknown", f"{instance.master} {owner} is neither logic nor a register"))
                    continue
                for input_pin, bits in instance.pins.items():
                    if netlist.pin_direction(instance.master, input_pin) != "INPUT":
                        continue
                    for bit in bits:
                        if bit.startswith("'"):
                            continue
                        source = netlist.net(bit)
                        if source not in behind:
                            behind[source] = (current, owner)
                            depth[source] = depth[current] + 1
                            queue.append(source)
        return starts, problems

    def _path(self, behind, net, start):
        cells = [start] if start else []
        while behind.get(net):
            net, owner = behind[net]
            cells.append(owner)
        return cells[::-1]


def describe(netlist, pin, cells, start):
    steps = [pin] + [f"{netlist.instances[cell].master} {cell}" for cell in cells]
    if start.startswith("port "):
        steps.append(start)
    return " <- ".join(steps)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate netlist (Verilog)")
    args = parser.parse_args()

    start = time.time()
    try:
        netlist = Netlist(args.netlist)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"FAIL write path: {args.netlist}: {error}")
        sys.exit(1)
    print(f"netlist {args.netlist}: {len(netlist.instances)} cells, read in {time.time() - start:.0f} s")

    # Lanes and line buffers
    lanes = len({match[1] for name in netlist.instances
                 if (match := re.match(r"g_lane\[(\d+)\]\.u_lane\.wr_valid\$", name))})
    places = max(4, lanes)
    macros = {name for name, instance in netlist.instances.items() if instance.master == MACRO}
    expected = {f"{path}.{side}.u_sram": (unit, offset) for unit, path in UNITS for side, offset in SIDES.items()}
    widths = {group: sum(1 for pin in netlist.directions.get(MACRO, {}) if re.fullmatch(rf"{group}(\[\d+\])?", pin))
              for group in GROUPS}
    print(f"{lanes} lanes, {len(macros)} {MACRO} macros, rotation over {places} places")

    setup = [f"the LEF of {MACRO} has no {group}" for group in GROUPS if not widths[group]]
    if not lanes:
        setup.append("no lane write port registers (g_lane[i].u_lane.wr_valid)")
    for name in sorted(set(expected) - macros):
        setup.append(f"no macro {name}")
    for name in sorted(macros - set(expected)):
        setup.append(f"{MACRO} {name} is not a line buffer of the RTL")
    if setup:
        for problem in setup:
            print(f"FAIL write path: {problem}")
        sys.exit(1)

    # Trace every pin bit
    cone = Cone(netlist)
    found = {}
    failures = {}
    example = None
    wrong_pins = set()
    deepest = 0
    pins_traced = 0
    for name in sorted(expected):
        unit, offset = expected[name]
        instance = netlist.instances[name]
        problems = []
        macro_starts = set()
        macro_depth = 0
        for group in GROUPS:
            bits = instance.pins.get(group, [])
            if len(bits) != widths[group]:
                problems.append(("width", f"{group} has {len(bits)} bits, the LEF {widths[group]}"))
                continue
            for bit in range(len(bits)):
                connection = bits[len(bits) - 1 - bit]
                pin = f"{group}[{bit}]" if widths[group] > 1 else group
                pins_traced += 1
                if connection.startswith("'"):
                    problems.append(("no start", f"{pin} is tied to {connection[1:]}"))
                    continue
                starts, trace_problems = cone.trace(netlist.net(connection))
                problems += [(kind, f"{pin}: {text}") for kind, text in trace_problems]
                required, allowed = registers_for(group, unit, bit, offset, lanes, places, widths["addr_in"])
                if not starts:
                    problems.append(("no start", f"{pin} has no register behind it"))
                for register, (cells, depth) in sorted(starts.items()):
                    macro_starts.add(register)
                    found.setdefault(re.sub(r"\[\d+\]", "", register), []).append(register)
                    macro_depth = max(macro_depth, depth)
                    if register not in allowed:
                        problems.append(("not allowed", f"{pin} starts at {register}"))
                        wrong_pins.add((name, pin))
                        example = example or describe(netlist, f"{name}/{pin}", cells, register)
                for register in sorted(required - set(starts)):
                    problems.append(("missing", f"{pin} does not reach {register}"))

        deepest = max(deepest, macro_depth)
        pins = sum(widths.values())
        if problems:
            failures[name] = problems
            kinds = Counter(kind for kind, _ in problems)
            print(f"FAIL {name}: {len(problems)} problems ({', '.join(f'{kind} {n}' for kind, n in kinds.items())})")
            for _, text in problems[:3]:
                print(f"    {text}")
        else:
            print(f"PASS {name}: {pins} pin bits, {len(macro_starts)} start points, at most {macro_depth} cells deep")

    # Start points by register
    print()
    print(f"{'start point':<32}{'registers':>10}{'paths':>8}")
    for register, paths in sorted(found.items()):
        print(f"{register:<32}{len(set(paths)):>10}{len(paths):>8}")
    print()
    registers = len({register for paths in found.values() for register in paths})
    paths = sum(len(paths) for paths in found.values())

    elapsed = time.time() - start
    if not failures:
        print(f"PASS write path: {len(expected)} macros, {pins_traced} pin bits traced to {registers} registers "
              f"({paths} paths), every one a lane write port, crossbar or scanout read register, "
              f"at most {deepest} cells deep ({elapsed:.0f} s)")
        sys.exit(0)

    counts = Counter(kind for problems in failures.values() for kind, _ in problems)
    parts = []
    if wrong_pins:
        parts.append(f"{len(wrong_pins)} of {pins_traced} pin bits start at a register that is not allowed, "
                     f"such as {example}")
    for kind, count in counts.items():
        if kind != "not allowed":
            first = next(text for problems in failures.values() for k, text in problems if k == kind)
            parts.append(f"{count} {PROBLEMS[kind]} ({first})")
    print(f"FAIL write path: {', '.join(parts)}, in {len(failures)} of {len(expected)} macros ({elapsed:.0f} s)")
    sys.exit(1)


if __name__ == "__main__":
    main()
