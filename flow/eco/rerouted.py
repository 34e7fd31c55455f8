#!/usr/bin/env python3
# Nets whose wiring a change moved

import argparse
import re
import sys
from pathlib import Path

NET_START = re.compile(r"^\s*-\s+(\S+)")
SECTIONS = ("NETS", "SPECIALNETS")


def say(text):
    print(f"rerouted: {text}", flush=True)


def read_wiring(path):
    """Each net's connections and its routing statements, split at NEW and sorted."""
    nets = {}
    section = None
    name = None
    text = []

    def finish():
        if name is None:
            return
        body = " ".join(text)
        head, _, routing = body.partition("+")
        connections = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        statements = tuple(sorted(part.strip() for part in re.split(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|SHAPE\s+\w+)", routing)
                                  if part.strip()))
        nets[(section, name)] = (connections, statements)

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in SECTIONS and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in SECTIONS:
                section = None
                continue
            if section is None:
                continue
            if line.lstrip().startswith("- "):
                name = NET_START.match(line).group(1)
                text = [line.lstrip()[2:].split(None, 1)[1] if len(words) > 2 else ""]
            else:
                text.append(line.strip())
            if line.rstrip().endswith(";"):
                finish()
                name = None
                text = []
    return nets


def wire_length(statements):
    """Length of a net's routed segments in DEF units, vias and patches aside."""
    total = 0
    for statement in statements:
        if statement.startswith("RECT") or " RECT " in statement:
            continue
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return total


def main():
    parser = argparse.ArgumentParser(description="List the nets whose wiring differs between two DEFs")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--touched", required=True, help="nets that the change connects, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    touched = set(Path(args.touched).read_text().split())
    base = read_wiring(args.base)
    changed = read_wiring(args.changed)
    say(f"{len(base)} nets in {args.base}, {len(changed)} in {args.changed}, {len(touched)} touched")
    if not base or not changed:
        say("FAIL a DEF has no nets")
        return 1
    rows = []
    for key in sorted(set(base) | set(changed)):
        section, name = key
        old = base.get(key)
        new = changed.get(key)
        if old == new:
            continue
        if old is None:
            what = "added"
        elif new is None:
            what = "removed"
        elif old[0] != new[0]:
            what = "pins changed"
        else:
            what = "wiring changed"
        reason = "touched by the change" if name.replace("\\", "") in touched else "moved by the router"
        lengths = [wire_length(side[1]) / 1000.0 if side else 0.0 for side in (old, new)]
        rows.append((section, name.replace("\\", ""), what, reason, lengths))
    missing = sorted(name for name in touched if not any(row[1] == name for row in rows))
    with open(args.report, "w") as report:
        for section, name, what, reason, lengths in rows:
            report.write(f"{section} {name}: {what}, {reason}, wire {lengths[0]:.1f} to {lengths[1]:.1f} um\n")
    moved = [row for row in rows if row[3] == "moved by the router"]
    before = sum(row[4][0] for row in rows)
    after = sum(row[4][1] for row in rows)
    say(f"{len(rows)} nets with new wiring: {len(rows) - len(moved)} touched, {len(moved)} moved by the router")
    say(f"their wire went from {before:.1f} to {after:.1f} um, {after - before:+.1f} um")
    for section, name, what, reason, lengths in moved:
        say(f"moved: {section} {name} ({what})")
    if missing:
        say(f"touched nets with unchanged wiring: {', '.join(missing)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
