#!/usr/bin/env python3
"""Walks the scan chains of a placed DEF from scan_in[k] to scan_out[k] and checks that they cover every scan flop once."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"SDFH")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")


def read_def(path):
    text = Path(path).read_text()
    masters = {}
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M):
        masters[name] = master
    nets = {}
    net_of = {}
    body = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)[1]
    for entry in re.split(r";\s*\n", body):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        nets[head[1]] = pins
        for pin in pins:
            net_of[pin] = head[1]
    return masters, nets, net_of


def next_stage(net, masters, nets, net_of, ports):
    """Scan inputs and scan outputs reached from a net, through buffers and inverters."""
    found = []
    queue, seen = [net], {net}
    while queue:
        current = queue.pop()
        for owner, pin in nets.get(current, []):
            if owner == "PIN":
                if pin in ports:
                    found.append(("port", pin))
                continue
            master = masters.get(owner, "")
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", owner))
            elif PASS_THROUGH.match(master) and pin == "A":
                output = net_of.get((owner, "Y"))
                if output and output not in seen:
                    seen.add(output)
                    queue.append(output)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    masters, nets, net_of = read_def(args.def_file)
    flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    outputs = {f"scan_out[{index}]" for index in range(args.chains)}
    visited = set()
    lengths = []
    errors = []
    for index in range(args.chains):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        length = 0
        while net is not None:
            found = next_stage(net, masters, nets, net_of, outputs)
            if len(found) != 1:
                errors.append(f"chain {index}: {len(found)} next stages after {length} flops ({found[:3]})")
                break
            kind, name = found[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    errors.append(f"chain {index} ends on {name}")
                break
            if name in visited:
                errors.append(f"chain {index}: {name} is reached twice")
                break
            visited.add(name)
            length += 1
            net = net_of.get((name, "QN"))
        lengths.append(length)
    missing = flops - visited
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")

    print(f"chains {len(lengths)}, flops {sum(lengths)} of {len(flops)}, lengths {min(lengths)} to {max(lengths)}")
    for error in errors:
        print(f"FAIL {error}")
    print(f"scan chains: {args.chains - len({e.split(':')[0] for e in errors if e.startswith('chain')})} passed, "
          f"{len({e.split(':')[0] for e in errors if e.startswith('chain')})} failed")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
