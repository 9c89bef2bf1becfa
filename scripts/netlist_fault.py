#!/usr/bin/env python3
"""Writes a copy of a gate netlist with one known fault, for showing that the checks catch it."""

import argparse
import sys
from pathlib import Path

from gate_netlist import BUFFER, INVERTER, Netlist, NetlistError

FAULTS = {
    "cut": "CHAIN: one scan flop of the chain takes its scan input from a new tie-low cell",
    "swap": "CHAIN: two neighbouring scan flops of the chain trade places, same length and polarity",
    "unreset": "PORT: the register that drives the output takes its own output as data, with no clear",
    "undrive": "PORT: the cell that drives the output drives a new unused net instead",
    "stage": "MACRO: a new register and inverter on a lane clock between the write crossbar and one wd_in pin",
}


def chain_flops(netlist, chain):
    outputs = {bit for bit in netlist.port_bits if bit.startswith("scan_out[")}
    flops, _, _, error = netlist.trace_chain(f"scan_in[{chain}]", outputs)
    if error:
        raise NetlistError(f"chain {chain} is already broken: {error}")
    return flops


def pin_text(netlist, instance, pin):
    start, end = netlist.instances[instance].spans[pin]
    return netlist.text[start:end]


def port_driver(netlist, port):
    """The cell and pin that drive an output port, through buffers and inverters."""
    net = netlist.net(port)
    path = []
    for _ in range(32):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "port":
            raise NetlistError(f"{port} has no single cell driver")
        owner, pin = drivers[0]
        path.append((owner, pin))
        master = netlist.instances[owner].master
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return path
        net = netlist.pin_net(owner, "A")
    raise NetlistError(f"{port} is driven through more than 32 buffers")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
                                     epilog="\n".join(f"{name} {text}" for name, text in FAULTS.items()))
    parser.add_argument("netlist")
    parser.add_argument("fault", choices=list(FAULTS))
    parser.add_argument("target", help="chain number, output port or line buffer macro")
    parser.add_argument("--position", type=int,
                        help="flop of the chain, counted from scan_in, or bit of wd_in (default the middle)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        edits = []
        added = []
        if args.fault in ("cut", "swap"):
            flops = chain_flops(netlist, int(args.target))
            position = len(flops) // 2 if args.position is None else args.position
            if args.fault == "cut":
                flop = flops[position]
                edits.append((*netlist.instances[flop].spans["SI"], "scan_cut_low"))
                added += ["  wire scan_cut_low;", "  TIELOx1_ASAP7_75t_R scan_cut_tie (.L(scan_cut_low));"]
                note = f"chain {args.target}: {flop} (flop {position}) takes SI from a tie-low cell"
            else:
                if position + 2 >= len(flops):
                    raise NetlistError(f"chain {args.target} has no flop after {position + 1}")
                first, second, after = flops[position:position + 3]
                into_first = pin_text(netlist, first, "SI")
                into_second = pin_text(netlist, second, "SI")
                into_after = pin_text(netlist, after, "SI")
                edits.append((*netlist.instances[second].spans["SI"], into_first))
                edits.append((*netlist.instances[first].spans["SI"], into_after))
                edits.append((*netlist.instances[after].spans["SI"], into_second))
                note = f"chain {args.target}: flops {position} and {position + 1} ({first}, {second}) swapped"
        elif args.fault == "stage":
            macro = netlist.instances.get(args.target)
            if macro is None or "wd_in" not in macro.pins:
                raise NetlistError(f"{args.target} is not a line buffer macro")
            bits = macro.pins["wd_in"]
            bit = len(bits) // 2 if args.position is None else args.position
            if not 0 <= bit < len(bits) or bits[len(bits) - 1 - bit].startswith("'"):
                raise NetlistError(f"{args.target} has no driven wd_in[{bit}]")
            drivers = netlist.drivers.get(netlist.net(bits[len(bits) - 1 - bit]), [])
            if len(drivers) != 1 or drivers[0][0] == "port":
                raise NetlistError(f"{args.target} wd_in[{bit}] has no single cell driver")
            owner, pin = drivers[0]
            lane = next((name for name in netlist.instances if name.startswith("g_lane[0].u_lane.wr_data[")), None)
            if lane is None:
                raise NetlistError("no write port register of lane 0")

            # The inverter keeps the pin's polarity, because the kit's plain flop has only QN.
            edits.append((*netlist.instances[owner].spans[pin], "write_stage_d"))
            added += ["  wire write_stage_d;", "  wire write_stage_qn;",
                      f"  DFFHQNx1_ASAP7_75t_R write_stage_flop (.CLK({pin_text(netlist, lane, 'CLK')}),"
                      " .D(write_stage_d), .QN(write_stage_qn));",
                      f"  INVx1_ASAP7_75t_R write_stage_inv (.A(write_stage_qn), .Y({pin_text(netlist, owner, pin)}));"]
            note = f"{args.target} wd_in[{bit}]: {owner} feeds a new register on the clock of {lane}"
        else:
            path = port_driver(netlist, args.target)
            owner, pin = path[-1]
            instance = netlist.instances[owner]
            if args.fault == "unreset":
                if "D" not in instance.pins or "CLK" not in instance.pins:
                    raise NetlistError(f"{args.target} is driven by {instance.master} {owner}, not a register")
                edits.append((*instance.spans["D"], pin_text(netlist, owner, pin)))
                note = f"{args.target}: register {owner} takes D from its own {pin}"
                # A register with an asynchronous clear also loses it, to the net that holds its set off
                if "RESETN" in instance.pins:
                    if "SETN" not in instance.pins:
                        raise NetlistError(f"{owner} has RESETN but no SETN to take its tie from")
                    edits.append((*instance.spans["RESETN"], pin_text(netlist, owner, "SETN")))
                    note += ", and its RESETN is held off"
            else:
                owner, pin = path[0]
                edits.append((*netlist.instances[owner].spans[pin], "undriven_port_net"))
                added.append("  wire undriven_port_net;")
                note = f"{args.target}: {owner} pin {pin} drives a new net, so the port's net has no driver"
    except (NetlistError, ValueError, IndexError) as error:
        sys.exit(f"netlist_fault.py: {error}")

    text = netlist.text
    pieces = []
    last = 0
    for start, end, replacement in sorted(edits):
        pieces += [text[last:start], replacement]
        last = end
    pieces += [text[last:netlist.end], "\n".join(added) + "\n" if added else "", text[netlist.end:]]
    Path(args.output).write_text(f"// Fault copy of {args.netlist}: {note}\n" + "".join(pieces))
    print(note)


if __name__ == "__main__":
    main()
