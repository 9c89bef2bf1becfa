#!/usr/bin/env python3
"""Four-state reset check: no control output of the RTL or a gate netlist is unknown after reset."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

from gate_netlist import MACRO_MODELS, ROOT, Netlist, NetlistError, simulator_command, write_cell_models

BENCH = ROOT / "tests" / "xcheck" / "reset_xcheck_tb.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="flat gate netlist (Verilog)")
    source.add_argument("--rtl", action="store_true", help="the RTL files that design.json lists")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True, help="command that runs the simulation (tools/simulate.sh)")
    args = parser.parse_args()

    start = time.time()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    libraries = [str(model) for model in MACRO_MODELS]
    try:
        if args.rtl:
            design = json.loads((ROOT / "design.json").read_text())
            sources = [str(ROOT / name) for name in design["files"]]
            label = "RTL"

            # Cells that the RTL instantiates, such as the clock gate
            cells = {match for source in sources
                     for match in re.findall(r"\b\w+_ASAP7_75t_(?:R|L|SL)\b", Path(source).read_text())}
            if cells:
                models = out / "cells.v"
                write_cell_models(cells, models)
                libraries.append(str(models))
        else:
            netlist = Netlist(args.netlist)
            models = out / "cells.v"
            write_cell_models({instance.master for instance in netlist.instances.values()}, models)
            libraries.append(str(models))
            sources = [str(Path(args.netlist).resolve())]
            label = f"netlist {args.netlist}, {len(netlist.instances)} cells"
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL reset check: {error}")
        sys.exit(1)
    missing = [path for path in sources + libraries if not Path(path).is_file()]
    if missing:
        print(f"FAIL reset check: missing {', '.join(missing)}")
        sys.exit(1)
    print(label)

    log = out / "simulation.log"
    command = simulator_command(args.simulator) + [
        "reset_xcheck_tb", str(log), *[item for library in libraries for item in ("--library", library)],
        str(BENCH), *sources]
    status = subprocess.run(command, cwd=out).returncode
    lines = log.read_text().splitlines() if log.is_file() else []
    results = [line for line in lines if re.match(r"(PASS|FAIL|data) ", line)]
    for line in results:
        print(f"    {line}")
    verdicts = [line for line in results if re.match(r"(PASS|FAIL) \w+ +unknown in", line)]
    closing = next((line for line in lines if line.startswith("reset check:")), None)
    failed = [line for line in verdicts if line.startswith("FAIL")]
    print(f"simulation: exit {status} after {time.time() - start:.0f} s, log {log}")
    if closing is None or len(verdicts) != 10 or (status != 0) != bool(failed):
        print("FAIL the simulation did not finish cleanly; last lines of its log:")
        for line in lines[-10:]:
            print(f"    {line}")
        print("reset check: 0 passed, 10 failed")
        sys.exit(1)
    print(closing)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
