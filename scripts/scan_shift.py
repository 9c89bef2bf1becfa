#!/usr/bin/env python3
"""Scan shift check of a gate netlist: chains traced against the stitch's order, then simulated."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from gate_netlist import (MACRO_MODELS, ROOT, Netlist, NetlistError, read_chain_order, simulator_command,
                          write_cell_models)

BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
CLOCKS = ("core_clk", "pix_clk")


def static_checks(netlist, order, chains):
    """Chains traced from scan_in[k] to scan_out[k], compared with the order file."""
    outputs = {f"scan_out[{index}]" for index in range(chains)}
    results = []
    on_chain = {}
    for index in range(chains):
        flops, inversions, end, error = netlist.trace_chain(f"scan_in[{index}]", outputs)
        errors = [error] if error else []
        if end and end != f"scan_out[{index}]":
            errors.append(f"ends on {end}")
        clocks = {netlist.clock_source(flop) for flop in flops}
        clock = clocks.pop() if len(clocks) == 1 else None
        if len(clocks) or (flops and clock is None):
            errors.append("flops on more than one clock or on no clock port")
        for flop in flops:
            if flop in on_chain:
                errors.append(f"{flop} is also on chain {on_chain[flop]}")
            on_chain.setdefault(flop, index)

        stitched_clock, stitched_length, stitched_flops = order[index]
        if len(flops) != stitched_length and not error:
            errors.append(f"{len(flops)} flops, the stitch wrote {stitched_length}")
        if clock and clock != stitched_clock:
            errors.append(f"on {clock}, the stitch wrote {stitched_clock}")
        if stitched_length != len(stitched_flops):
            errors.append(f"the order file lists {len(stitched_flops)} flops under length {stitched_length}")
        mismatch = next((position for position, (a, b) in enumerate(zip(flops, stitched_flops)) if a != b), None)
        if mismatch is not None:
            errors.append(f"flop {mismatch} is {flops[mismatch]}, the stitch wrote {stitched_flops[mismatch]}")

        # A broken chain is still simulated with the stitch's length, to show how it fails.
        length, invert = len(flops), inversions % 2
        if error:
            length = stitched_length
            invert = sum(1 for flop in stitched_flops if flop in netlist.instances
                         and "QN" in netlist.output_pins(flop)) % 2
        if clock not in CLOCKS:
            if clock:
                errors.append(f"on {clock}, which the testbench does not drive")
            clock = stitched_clock if stitched_clock in CLOCKS else CLOCKS[0]
        results.append({"chain": index, "length": length, "invert": invert, "clock": clock, "errors": errors})

    missing = set(netlist.scan_flops()) - set(on_chain)
    return results, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate netlist (Verilog)")
    parser.add_argument("--order", help="the stitch's chain order (default scan_chains.txt beside the netlist)")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True, help="command that runs the simulation (tools/simulate.sh)")
    parser.add_argument("--trace-only", action="store_true", help="compare the chains with the order, no simulation")
    args = parser.parse_args()

    start = time.time()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    order_path = Path(args.order) if args.order else Path(args.netlist).parent / "scan_chains.txt"
    try:
        netlist = Netlist(args.netlist)
        order = {index: (clock, length, flops) for index, clock, length, flops in read_chain_order(order_path)}
    except (NetlistError, OSError) as error:
        print(f"FAIL scan shift: {error}")
        sys.exit(1)
    print(f"netlist {args.netlist}: {len(netlist.instances)} cells, {len(netlist.scan_flops())} scan flops, "
          f"read in {time.time() - start:.0f} s")
    print(f"chain order {order_path}")

    # Chains in the netlist
    chains = sum(1 for bit in netlist.port_bits if bit.startswith("scan_in["))
    if not chains or sorted(order) != list(range(chains)):
        print(f"FAIL scan shift: {chains} scan inputs, the order file lists chains {sorted(order)}")
        sys.exit(1)
    results, missing = static_checks(netlist, order, chains)
    failed = set()
    for result in results:
        for error in result["errors"]:
            print(f"FAIL chain {result['chain']}: {error}")
            failed.add(result["chain"])
    if missing:
        print(f"FAIL {len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")

    with open(out / "chains.txt", "w") as setup:
        for result in results:
            setup.write(f"{result['chain']} {CLOCKS.index(result['clock'])} {result['length']} {result['invert']}\n")

    # Simulation
    finished = args.trace_only
    if not args.trace_only:
        models = out / "cells.v"
        write_cell_models({instance.master for instance in netlist.instances.values()}, models)
        log = out / "simulation.log"
        command = simulator_command(args.simulator) + [
            "scan_shift_tb", str(log), "--library", str(models),
            *[item for model in MACRO_MODELS for item in ("--library", str(model))],
            str(BENCH), str(Path(args.netlist).resolve()), f"+chains={out / 'chains.txt'}"]
        sim_start = time.time()
        status = subprocess.run(command, cwd=out).returncode
        print(f"simulation: exit {status} after {time.time() - sim_start:.0f} s, log {log}")
        lines = log.read_text().splitlines() if log.is_file() else []
        shifted = [line for line in lines if re.match(r"(PASS|FAIL) chain \d+ ", line)]
        for line in shifted:
            print(f"    {line}")
            if line.startswith("FAIL"):
                failed.add(int(line.split()[2]))
        closing = any(line.startswith("scan shift:") for line in lines)
        shift_failed = any(line.startswith("FAIL") for line in shifted)
        finished = len(shifted) == chains and closing and (status != 0) == shift_failed
        if not finished:
            print("FAIL the simulation did not finish cleanly; last lines of its log:")
            for line in lines[-10:]:
                print(f"    {line}")

    lengths = [result["length"] for result in results]
    print(f"chains {chains}, lengths {min(lengths)} to {max(lengths)}, "
          f"{sum(lengths)} flops, {sum(r['invert'] for r in results)} chains inverted end to end")
    failures = len(failed) if finished else chains
    print(f"scan chains: {chains - failures} passed, {failures} failed ({time.time() - start:.0f} s)")
    sys.exit(1 if failed or missing or not finished else 0)


if __name__ == "__main__":
    main()
