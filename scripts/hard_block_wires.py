#!/usr/bin/env python3
"""Distance from the multipliers and block RAMs to their logic in placed or routed designs.

For each design (nextpnr-ecp5 --write JSON) it gives the Manhattan distance in tiles from the
driver of every data input of a MULT18X18D (A and B pins) and of a DP16KD to that pin, the
multipliers per multiplier row, and the DSP blocks (four MULT18X18D sites in nine columns)
whose four sites are all used. For a routed design it adds the number of general routing wires
(H00 to V06) in use within three rows of each multiplier row.
"""

import argparse
import json
import re
import statistics
import sys

BEL = re.compile(r"X(\d+)/Y(\d+)/")
WIRE = re.compile(r"X(\d+)/Y(\d+)/([HV]0[0126])")
SKIP = ("$PACKER_GND_NET", "$PACKER_VCC_NET")
MULTIPLIER_ROWS = (10, 34, 58)


def dsp_block(x):
    # Four MULT18X18D sites per nine columns, with the centre column gap between x 63 and 69
    return (x - 4) // 9 if x < 67 else (x - 69) // 9 + 7


def distances(top):
    where = {}
    for name, cell in top["cells"].items():
        found = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if found:
            where[name] = (int(found.group(1)), int(found.group(2)))
    if not where:
        raise ValueError("no placed cell (NEXTPNR_BEL); is this a placed design?")
    skip_bits = {bit for net in SKIP if net in top["netnames"] for bit in top["netnames"][net]["bits"]}
    driver = {}
    for name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driver[bit] = name
    lengths = {"MULT18X18D": [], "DP16KD": []}
    for name, cell in top["cells"].items():
        kind = cell["type"]
        if kind not in lengths:
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            if kind == "MULT18X18D" and port[0] not in "AB":
                continue
            for bit in bits:
                source = driver.get(bit)
                if bit in skip_bits or source is None or source not in where:
                    continue
                if top["cells"][source]["type"] in ("DP16KD", "DCCA"):
                    continue
                (x0, y0), (x1, y1) = where[source], where[name]
                lengths[kind].append(abs(x0 - x1) + abs(y0 - y1))
    return where, lengths


def wire_use(top):
    used = {}
    for net in top["netnames"].values():
        routing = net.get("attributes", {}).get("ROUTING")
        if not routing:
            continue
        for wire in routing.split(";")[0::3]:
            found = WIRE.match(wire)
            if found:
                y = int(found.group(2))
                used[y] = used.get(y, 0) + 1
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+", help="placed or routed JSON from nextpnr-ecp5 --write")
    args = parser.parse_args()

    failed = False
    for path in args.designs:
        with open(path) as handle:
            design = json.load(handle)
        tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
        try:
            if len(tops) != 1:
                raise ValueError("no single top module")
            where, lengths = distances(tops[0])
        except ValueError as error:
            print(f"hard_block_wires: {path}: {error}", file=sys.stderr)
            failed = True
            continue
        print(f"== {path}")
        for kind, values in lengths.items():
            if not values:
                continue
            far = sum(1 for value in values if value >= 40)
            print(f"   {kind} data inputs: {len(values)}, mean {statistics.mean(values):.1f} tiles, "
                  f"median {statistics.median(values):.0f}, {far} from 40 tiles or more")
        sites = {}
        for name, cell in tops[0]["cells"].items():
            if cell["type"] == "MULT18X18D":
                x, y = where[name]
                sites.setdefault((y, dsp_block(x)), []).append(name)
        rows = {row: sum(len(v) for (y, _), v in sites.items() if y == row) for row in MULTIPLIER_ROWS}
        full = {row: sum(1 for (y, _), v in sites.items() if y == row and len(v) == 4) for row in MULTIPLIER_ROWS}
        print(f"   multipliers by row {rows}, DSP blocks with all four used {sum(full.values())} {full}")
        used = wire_use(tops[0])
        if used:
            bands = []
            for row in MULTIPLIER_ROWS:
                count = sum(used.get(y, 0) for y in range(row - 3, row + 4))
                bands.append(f"rows {row - 3}-{row + 3} {count:,}")
            print("   routing wires in use: " + ", ".join(bands))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
