#!/usr/bin/env python3
"""Copies a flat gate netlist without the given output ports, as for an equivalence check without scan."""

import argparse
import re
import sys
from pathlib import Path

# Output pins of the kit's cells
OUTPUT_PINS = "Y|Q|QN|CON|SN"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("ports", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.is_file():
        sys.exit(f"remove_ports.py: no netlist {path}")
    text = path.read_text()
    for port in args.ports:
        name = re.escape(port)
        declaration = re.compile(rf"^\s*output\s+(\[\d+:\d+\]\s+)?{name}\s*;\s*\n", re.M)
        if not declaration.search(text):
            sys.exit(f"remove_ports.py: {port} is no output of {path}")
        text = declaration.sub("", text)
        text = re.sub(rf"^\s*assign\s+{name}(\[\d+\])?\s*=[^;]*;\s*\n", "", text, flags=re.M)
        text, count = re.subn(rf"(\(|,)\s*{name}\s*(,|\))", lambda m: m[1] if m[2] == "," else m[2], text, count=1)
        if not count:
            sys.exit(f"remove_ports.py: {port} is not in the port list of {path}")
        # A cell that drives the port (a hold buffer, say) keeps its output pin, left open
        text = re.sub(rf"\.({OUTPUT_PINS})\(\s*{name}(\[\d+\])?\s*\)", r".\1()", text)
        if re.search(rf"[\s(.]{name}\b(?!\s*\.)", text):
            sys.exit(f"remove_ports.py: {port} is still used inside {path}")
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
