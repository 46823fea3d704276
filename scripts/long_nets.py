#!/usr/bin/env python3
"""Long nets and multiplier rows of a placed or routed nextpnr-ecp5 design (--write JSON).

For every net whose driver and some sink lie at least --min-tiles apart (Manhattan distance
in tiles), it counts the net under the unit of its name and the cell types at both ends, and
it lists which unit holds each MULT18X18D site of every multiplier row. Placement estimates
name no path, so this shows where a placement stretches its nets.
"""

import argparse
import collections
import json
import re
import sys

BEL = re.compile(r"X(\d+)/Y(\d+)/")
SKIP_DRIVERS = {"DCCA", "EHXPLLL", "TRELLIS_IO"}


def unit_of(name, depth):
    return ".".join(name.split(".")[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed or routed JSON written by nextpnr-ecp5 --write")
    parser.add_argument("--min-tiles", type=int, default=60)
    parser.add_argument("--depth", type=int, default=3, help="name levels that make a unit")
    parser.add_argument("--top", type=int, default=25, help="rows of the count table")
    args = parser.parse_args()

    with open(args.design) as f:
        design = json.load(f)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"{args.design}: no single top module", file=sys.stderr)
        return 1
    top = tops[0]

    where, drivers, sinks = {}, {}, collections.defaultdict(list)
    for name, cell in top["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        where[name] = ((int(match.group(1)), int(match.group(2))), cell["type"])
        for port, bits in cell["connections"].items():
            output = cell["port_directions"].get(port) == "output"
            for bit in bits:
                if isinstance(bit, int):
                    if output:
                        drivers[bit] = name
                    else:
                        sinks[bit].append(name)
    if not where:
        print(f"{args.design}: no placed cell (is it a placed design?)", file=sys.stderr)
        return 1

    net_name = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in net_name or len(name) < len(net_name[bit])):
                net_name[bit] = name

    counts = collections.Counter()
    total = 0
    for bit, driver in drivers.items():
        (dx, dy), dtype = where[driver]
        if dtype in SKIP_DRIVERS:
            continue
        far = None
        for sink in sinks.get(bit, []):
            if sink in where:
                (sx, sy), stype = where[sink]
                distance = abs(sx - dx) + abs(sy - dy)
                if distance >= args.min_tiles and (far is None or distance > far[0]):
                    far = (distance, stype)
        if far:
            total += 1
            counts[(unit_of(net_name.get(bit, "?"), args.depth), dtype, far[1])] += 1

    print(f"{total} nets reach a sink {args.min_tiles} or more tiles from their driver")
    print(f"{'nets':>6}  {'driver':<12} {'far sink':<12} unit")
    for (unit, dtype, stype), n in counts.most_common(args.top):
        print(f"{n:>6}  {dtype:<12} {stype:<12} {unit}")

    rows = collections.defaultdict(list)
    for name, ((x, y), ctype) in where.items():
        if ctype == "MULT18X18D":
            rows[y].append((x, unit_of(name, 2)))
    print()
    for y in sorted(rows):
        per_unit = collections.Counter(u for _, u in rows[y])
        span = {u: (min(x for x, v in rows[y] if v == u), max(x for x, v in rows[y] if v == u)) for u in per_unit}
        text = ", ".join(f"{u} {n} (x {span[u][0]}-{span[u][1]})" for u, n in per_unit.most_common())
        print(f"multiplier row y={y}: {len(rows[y])} used: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
