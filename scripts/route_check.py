#!/usr/bin/env python3
"""Detailed routing's violations, from the router's DRC report: none may be left."""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="DRC report of the last routing iteration")
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        print(f"FAIL routing: {error}")
        return 1

    kinds = collections.Counter()
    layers = collections.Counter()
    entries = text.count("violation type:")
    for kind, layer in re.findall(r"violation type:\s*(.+?)\n.*?on Layer (\S+)", text, re.S):
        kinds[kind.strip()] += 1
        layers[layer] += 1
    if entries != sum(kinds.values()):
        print(f"FAIL routing: {entries} violations in {args.report}, {sum(kinds.values())} of them with a layer")
        return 1
    if entries:
        top = ", ".join(f"{kind} {count}" for kind, count in kinds.most_common(5))
        where = ", ".join(f"{layer} {count}" for layer, count in layers.most_common(5))
        print(f"FAIL routing: {entries} violations ({top}; on {where})")
        return 1
    if text.strip():
        print(f"FAIL routing: {args.report} holds no violation entries, yet is not empty")
        return 1
    print(f"PASS routing: no violations in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
