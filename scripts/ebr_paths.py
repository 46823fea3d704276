#!/usr/bin/env python3
"""Latest arrival behind each block RAM read of a routed nextpnr-ecp5 run, by memory.

From every DP16KD data output the script follows the nets through LUTs, carry cells and wide
multiplexers to the first register, block RAM or multiplier input, and takes the arrival time
that nextpnr reports there (the larger figure of detailed_net_timings). A memory is the cell name
without its column or bit index. The arrival at a register behind logic is the latest over all
of that logic's inputs, so it bounds the path from the read from above. Exits 1 when the netlist
has no single top module or no DP16KD, or the report has no detailed_net_timings.
"""

import argparse
import collections
import json
import re
import sys

COMBINATIONAL = {"TRELLIS_COMB", "LUT4", "PFUMX", "L6MUX21", "CCU2C"}
INDEX = re.compile(r"(\.g_column\[\d+\]\.ebr|(\.\d+)+|_DP16KD.*)$")


def rtl_line(cell):
    sources = [s for s in cell.get("attributes", {}).get("src", "").split("|") if s.startswith("rtl/")]
    return sources[0] if sources else "(no RTL line)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed JSON written by nextpnr-ecp5 --write")
    parser.add_argument("report", help="report.json of the same run (--report)")
    args = parser.parse_args()

    with open(args.netlist) as f:
        design = json.load(f)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"{args.netlist}: no single top module", file=sys.stderr)
        return 1
    cells = tops[0]["cells"]
    del design

    # SINKS OF EVERY NET BIT
    sinks = collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        sinks[bit].append((name, port))

    # ARRIVALS
    with open(args.report) as f:
        report = json.load(f)
    if "detailed_net_timings" not in report:
        print(f"{args.report}: no detailed_net_timings", file=sys.stderr)
        return 1
    arrival = {}
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            key = (end["cell"], end["port"])
            arrival[key] = max(arrival.get(key, 0.0), max(end["delay"]))
    del report

    # CONE OF EACH READ
    memories = collections.defaultdict(lambda: {"ebr": 0, "arrival": 0.0, "at": "", "levels": 0})
    for name, cell in cells.items():
        if cell["type"] != "DP16KD":
            continue
        memory = memories[INDEX.sub("", name)]
        memory["ebr"] += 1
        depth = {bit: 0 for port, bits in cell["connections"].items() if port.startswith("DO")
                 for bit in bits if isinstance(bit, int)}
        front, seen = list(depth), set()
        while front:
            bit = front.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for sink, port in sinks[bit]:
                sink_cell = cells[sink]
                if sink_cell["type"] in COMBINATIONAL:
                    for out_port, bits in sink_cell["connections"].items():
                        if sink_cell["port_directions"].get(out_port) == "output":
                            for out_bit in bits:
                                if isinstance(out_bit, int):
                                    depth[out_bit] = depth[bit] + 1
                                    front.append(out_bit)
                elif (sink, port) in arrival and arrival[(sink, port)] > memory["arrival"]:
                    memory.update(arrival=arrival[(sink, port)], at=rtl_line(sink_cell), levels=depth[bit])
    if not memories:
        print(f"{args.netlist}: no DP16KD", file=sys.stderr)
        return 1

    for name, memory in sorted(memories.items(), key=lambda item: -item[1]["arrival"]):
        print(f"{memory['arrival']:6.2f} ns  {memory['ebr']:3d} EBR  {memory['levels']} LUT levels  "
              f"{name}  ->  {memory['at']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
