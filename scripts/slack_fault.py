#!/usr/bin/env python3
"""Copy of a final report with one known timing fault: the first hold path misses by the given
slack and every other path meets, so the slack check's verdict is known whatever the run gave."""

import argparse
import re
import sys

SLACK = re.compile(r"^(\s*)-?\d+(?:\.\d+)?(\s+)slack \((?:MET|VIOLATED)\)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--hold", type=float, default=-3.0, help="slack of the first hold path, ps")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = open(args.report).read().splitlines()
    title = ""
    faulted = False
    out = []
    for index, line in enumerate(lines):
        if index and re.fullmatch(r"={20,}", lines[index - 1]):
            title = line
        slack = SLACK.match(line)
        if slack and title.endswith("report_checks -path_delay min") and not faulted:
            line = f"{slack[1]}{args.hold:.2f}{slack[2]}slack (VIOLATED)"
            faulted = True
        elif slack:
            line = f"{slack[1]}10.00{slack[2]}slack (MET)"
        line = re.sub(r"^(worst slack max|wns max) \S+$", r"\1 10.00", line)
        line = re.sub(r"^tns max \S+$", "tns max 0.00", line)
        line = re.sub(r"^setup violation count \d+$", "setup violation count 0", line)
        line = re.sub(r"^hold violation count \d+$", "hold violation count 1", line)
        out.append(line)
    if not faulted:
        print(f"slack fault: no hold path in {args.report}")
        return 1
    with open(args.output, "w") as output:
        output.write("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
