#!/usr/bin/env python3
"""Print the critical paths of a nextpnr-ecp5 report (--report), one line per step.

Works on the report of a routed run and of a placement-only run (--no-route), where the
routing delays are the placer's estimates. Only the clocks whose name contains --clock are
printed. With --netlist (the routed JSON of the same run), each logic step also names the
RTL line that the cell came from, taken from its src attribute, because the cell names that
synthesis derives from nets often name another unit. Exits 1 when the report has no critical
path for a selected clock, or when a cell of a path is missing from the netlist.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr report.json")
    parser.add_argument("--clock", default="", help="part of the clock name to select")
    parser.add_argument("--width", type=int, default=90, help="characters of each cell and net name")
    parser.add_argument("--netlist", help="routed nextpnr JSON of the same run, for RTL lines")
    args = parser.parse_args()

    sources = None
    if args.netlist:
        with open(args.netlist) as f:
            netlist = json.load(f)
        sources = {}
        for module in netlist["modules"].values():
            for name, cell in module["cells"].items():
                src = cell.get("attributes", {}).get("src", "")
                rtl = [s for s in src.split("|") if s.startswith("rtl/")]
                sources[name] = rtl[0] if rtl else "(library cell)"

    with open(args.report) as f:
        report = json.load(f)
    paths = [p for p in report.get("critical_paths", []) if args.clock in p["to"]]
    if not paths:
        print(f"{args.report}: no critical path for a clock matching '{args.clock}'", file=sys.stderr)
        return 1

    for p in paths:
        total = sum(step["delay"] for step in p["path"])
        logic = sum(step["delay"] for step in p["path"] if step["type"] != "routing")
        print(f"{p['from']} -> {p['to']}: {total:.2f} ns, logic {logic:.2f}, routing {total - logic:.2f}")
        for step in p["path"]:
            src, dst = step["from"], step["to"]
            if step["type"] == "routing":
                dx = abs(src["loc"][0] - dst["loc"][0]) + abs(src["loc"][1] - dst["loc"][1])
                print(f"  {step['delay']:6.2f}  routing  {tuple(src['loc'])} -> {tuple(dst['loc'])} "
                      f"({dx} tiles)  {step.get('net', '')[:args.width]}")
            else:
                where = ""
                if sources is not None:
                    if dst["cell"] not in sources:
                        print(f"{args.netlist}: no cell {dst['cell']}", file=sys.stderr)
                        return 1
                    where = "  " + sources[dst["cell"]]
                print(f"  {step['delay']:6.2f}  {step['type']:<8} {tuple(dst['loc'])}  "
                      f"{dst['cell'][:args.width]}.{dst['port']}{where}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
