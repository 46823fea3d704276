#!/usr/bin/env python3
"""Where router1 spends its search, from the output of nextpnr-ecp5 --debug-router.

router1 prints no overuse map. With --debug-router it names every arc it routes and the number
of wires its A* search visited, and the run time follows the visits. This counts the visits of
the first --arcs arcs by the kind of sink pin, by the band of rows around each multiplier row,
and by net. The log may be cut to the lines that start with "Routing arc", "  sink" and
"  total number of visited nodes", which keeps it near 100 bytes per arc.
"""

import argparse
import collections
import re
import sys

ARC = re.compile(r"^Routing arc \d+ on net (\S+) \(\d+ arcs total\):")
SINK = re.compile(r"^  sink \.+ X(\d+)/Y(\d+)/(\S+)")
VISITS = re.compile(r"^  total number of visited nodes: (\d+)")
MULTIPLIER_ROWS = (10, 34, 58)
BAND = 3                                # rows either side of a multiplier row


def read_arcs(path, limit):
    arcs = []
    current = None
    with open(path, errors="replace") as handle:
        for line in handle:
            found = ARC.match(line)
            if found:
                if limit and len(arcs) == limit:
                    break
                current = {"net": found.group(1), "x": -1, "y": -1, "pin": "", "visits": 0}
                arcs.append(current)
            elif current is not None:
                found = SINK.match(line)
                if found:
                    current.update(x=int(found.group(1)), y=int(found.group(2)), pin=found.group(3))
                    continue
                found = VISITS.match(line)
                if found:
                    current["visits"] = int(found.group(1))
    return arcs


def pin_kind(pin):
    if "MULT18" in pin:
        return "multiplier input"
    if "EBR" in pin:
        return "block RAM input"
    return "logic and other"


def band(y):
    for row in MULTIPLIER_ROWS:
        if abs(y - row) <= BAND:
            return f"rows {row - BAND}-{row + BAND}"
    return "elsewhere"


def table(title, arcs, key, total, rows):
    visits, count = collections.Counter(), collections.Counter()
    for arc in arcs:
        visits[key(arc)] += arc["visits"]
        count[key(arc)] += 1
    print(f"{title}:")
    for name, value in visits.most_common(rows):
        print(f"  {value / 1e6:8.2f} M  {100.0 * value / total:5.1f}%  {count[name]:7d} arcs  "
              f"{value / count[name]:8.0f} per arc  {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="nextpnr-ecp5 output with --debug-router")
    parser.add_argument("--arcs", type=int, default=0, help="count only the first arcs (0: all)")
    parser.add_argument("--top", type=int, default=10, help="rows of the net table")
    args = parser.parse_args()

    failed = False
    for path in args.logs:
        arcs = read_arcs(path, args.arcs)
        total = sum(arc["visits"] for arc in arcs)
        if not arcs or not total:
            print(f"router_effort: {path}: no routed arc with a visit count; was --debug-router given?",
                  file=sys.stderr)
            failed = True
            continue
        if args.arcs and len(arcs) < args.arcs:
            print(f"router_effort: {path}: {len(arcs)} arcs, fewer than the {args.arcs} asked for",
                  file=sys.stderr)
            failed = True
            continue
        print(f"== {path}: {len(arcs)} arcs, {total / 1e6:.1f} M wires visited, "
              f"{total / len(arcs):.0f} per arc")
        table("by sink and rows", arcs, lambda arc: f"{pin_kind(arc['pin'])}, {band(arc['y'])}", total, 12)
        table("by net", arcs, lambda arc: arc["net"], total, args.top)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
