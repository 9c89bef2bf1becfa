#!/usr/bin/env python3
"""Routed slack in the flow's final report: a negative slack fails unless signoff/pending has a row
flow:slack:KIND/CORNER/GROUP whose reason opens with the worst slack it allows, such as '-5 ps'."""

import argparse
import fnmatch
import re
import sys

KINDS = {"max": "setup", "min": "hold"}
FLOOR = re.compile(r"^(-?\d+(?:\.\d+)?)\s*ps\b")
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)", re.M)


class ReportError(Exception):
    pass


def sections(text):
    """Bodies of the report's sections by title, the stage name left off"""
    found = {}
    lines = text.splitlines()
    title = None
    index = 0
    while index < len(lines):
        if re.fullmatch(r"={20,}", lines[index]) and index + 2 < len(lines) and re.fullmatch(r"-{20,}", lines[index + 2]):
            title = lines[index + 1].split(" ", 1)[-1].strip()
            found.setdefault(title, [])
            index += 3
            continue
        if title is not None:
            found[title].append(lines[index])
        index += 1
    return {title: "\n".join(body) for title, body in found.items()}


def field(block, name):
    match = re.search(rf"^{name}:\s*(.+)$", block, re.M)
    return match[1].strip() if match else None


def read_paths(body, title):
    paths = []
    for block in re.split(r"^(?=Startpoint:)", body, flags=re.M):
        if not block.startswith("Startpoint:"):
            continue
        values = {name: field(block, name) for name in ("Startpoint", "Endpoint", "Path Group", "Path Type", "Corner")}
        if values["Path Type"] == "unconstrained":
            continue
        slack = SLACK.search(block)
        missing = [name for name, value in values.items() if value is None]
        if missing or not slack:
            raise ReportError(f"a path in '{title}' has no {', '.join(missing) or 'slack line'}")
        if values["Path Type"] not in KINDS:
            raise ReportError(f"a path in '{title}' has the path type {values['Path Type']}")
        paths.append({
            "kind": KINDS[values["Path Type"]],
            "corner": values["Corner"],
            "group": values["Path Group"].replace(" ", "_"),
            "from": values["Startpoint"].split(" (")[0],
            "to": values["Endpoint"].split(" (")[0],
            "slack": float(slack[1]),
        })
    return paths


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(str(error)) from error
    found = sections(text)
    paths = []
    for kind in ("max", "min"):
        title = f"report_checks -path_delay {kind}"
        if title not in found:
            raise ReportError(f"no '{title}' section in {path}")
        read = read_paths(found[title], title)
        if not read:
            raise ReportError(f"no path in '{title}'")
        paths += read
    for title, body in found.items():
        if title.startswith("report_checks") and title not in ("report_checks -path_delay max", "report_checks -path_delay min"):
            paths += read_paths(body, title)

    figures = {}
    patterns = {
        "worst_setup": (r"^worst slack max (\S+)$", float),
        "setup_count": (r"^setup violation count (\d+)$", int),
        "hold_count": (r"^hold violation count (\d+)$", int),
    }
    for name, (pattern, kind) in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            raise ReportError(f"no line matching '{pattern}' in {path}")
        figures[name] = kind(match[1])
    return paths, figures


def read_rows(path):
    rows = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            parts = key.split(":", 2)
            if len(parts) != 3 or parts[:2] != ["flow", "slack"]:
                continue
            floor = FLOOR.match(reason.strip())
            if not floor:
                raise ReportError(f"{path}:{number}: row {key} does not open its reason with a slack in ps")
            rows.append({"key": key, "item": parts[2], "floor": float(floor[1]), "used": False})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the flow's final report (6_finish.rpt)")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    args = parser.parse_args()

    try:
        paths, figures = read_report(args.report)
        rows = read_rows(args.pending)
    except (OSError, ReportError) as error:
        print(f"FAIL slack: {error}")
        return 1

    # Worst slack by kind and corner
    worst = {}
    for path in paths:
        key = (path["kind"], path["corner"])
        if key not in worst or path["slack"] < worst[key]["slack"]:
            worst[key] = path
    print(f"{'check':6} {'corner':8} {'slack ps':>9}  path group, end")
    for (kind, corner), path in sorted(worst.items()):
        print(f"{kind:6} {corner:8} {path['slack']:9.2f}  {path['group']}, {path['to']}")

    misses = []
    setup_paths = [path["slack"] for path in paths if path["kind"] == "setup"]
    if abs(min(setup_paths) - figures["worst_setup"]) > 0.01:
        misses.append(f"the worst setup path shown ({min(setup_paths):.2f} ps) differs from the report's "
                      f"worst slack ({figures['worst_setup']:.2f} ps)")
    for kind in ("setup", "hold"):
        count = figures[f"{kind}_count"]
        if count and not any(path["slack"] < 0 for path in paths if path["kind"] == kind):
            misses.append(f"the report counts {count} {kind} violations and shows no failing {kind} path")

    # Negative slack, each item once at its worst
    negative = {}
    for path in paths:
        if path["slack"] >= 0:
            continue
        item = f"{path['kind']}/{path['corner']}/{path['group']}"
        if item not in negative or path["slack"] < negative[item]["slack"]:
            negative[item] = path
    covered = []
    for item, path in sorted(negative.items()):
        text = f"{item} {path['slack']:.2f} ps ({path['from']} to {path['to']})"
        matching = [row for row in rows if fnmatch.fnmatchcase(item, row["item"])]
        for row in matching:
            row["used"] = True
        allowed = [row for row in matching if path["slack"] >= row["floor"]]
        if allowed:
            covered.append(f"{text}, pending down to {allowed[0]['floor']:g} ps")
        elif matching:
            misses.append(f"{text} is below the pending row's {matching[0]['floor']:g} ps")
        else:
            misses.append(f"{text} is not on the pending list")
    for row in rows:
        if not row["used"]:
            misses.append(f"pending row {row['key']} covers no negative slack, so it must be removed")

    for line in covered:
        print(f"OPEN slack: {line}")
    for line in misses:
        print(f"FAIL slack: {line}")
    if misses:
        return 1
    count = len(paths)
    if covered:
        print(f"OPEN slack: {len(covered)} negative slack items of {count} paths, all on the pending list")
    else:
        least = min(path["slack"] for path in paths)
        print(f"PASS slack: no negative slack in {count} paths, least {least:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
