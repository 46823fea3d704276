#!/usr/bin/env python3
"""Print the critical paths of a nextpnr-ecp5 report (--report), one line per step.

Works on the report of a routed run and of a placement-only run (--no-route), where the
routing delays are the placer's estimates. Only the clocks whose name contains --clock are
printed. Exits 1 when the report has no critical path for a selected clock.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr report.json")
    parser.add_argument("--clock", default="", help="part of the clock name to select")
    parser.add_argument("--width", type=int, default=90, help="characters of each cell and net name")
    args = parser.parse_args()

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
                print(f"  {step['delay']:6.2f}  {step['type']:<8} {tuple(dst['loc'])}  "
                      f"{dst['cell'][:args.width]}.{dst['port']}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
