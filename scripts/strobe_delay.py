#!/usr/bin/env python3
"""Routed delay from the frame strobe pin to each register that samples it, per seed.

Reads the detailed net timing of report.json (nextpnr --detailed-timing-report). A run
folder without the report, without the strobe's net or with a sink that is not a flip-flop
input is an error, unless flow/pnr.sh ended that seed at its limit (timed_out), which is listed
as not routed. A root with no routed run is an error.
"""
import argparse
import glob
import json
import os
import sys

PIN_NET = "frame_strobe$TRELLIS_IO_IN"


def strobe_sinks(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    nets = [net for net in report.get("detailed_net_timings", []) if net.get("net") == PIN_NET]
    if len(nets) != 1:
        raise ValueError(f"{report_path}: {len(nets)} nets named {PIN_NET}, expected one")
    sinks = []
    for endpoint in nets[0]["endpoints"]:
        delay = endpoint["delay"]
        if endpoint.get("port") not in ("M", "DI", "D") or not endpoint.get("event", "").startswith("posedge"):
            raise ValueError(f"{report_path}: strobe sink {endpoint.get('cell')} port "
                             f"{endpoint.get('port')} ({endpoint.get('event')}) is not a flip-flop input")
        sinks.append((endpoint["cell"], endpoint["event"].split(" ", 1)[1], min(delay), max(delay)))
    if not sinks:
        raise ValueError(f"{report_path}: the strobe net has no sink")
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", help="folder with <image>/seed<N>/report.json")
    args = parser.parse_args()

    runs = sorted(glob.glob(os.path.join(args.root, "*", "seed*")))
    if not runs:
        print(f"strobe_delay: no runs under {args.root}")
        return 1
    failures = 0
    reported = 0
    for run in runs:
        report_path = os.path.join(run, "report.json")
        timed_out = os.path.join(run, "timed_out")
        if os.path.exists(timed_out) and not os.path.exists(report_path):
            print(f"== {run}: not routed, ended by the flow after {open(timed_out).read().strip()}")
            continue
        if not os.path.exists(report_path):
            print(f"== {run}: no report.json")
            failures += 1
            continue
        try:
            sinks = strobe_sinks(report_path)
        except (ValueError, KeyError, json.JSONDecodeError) as error:
            print(f"== {run}: {error}")
            failures += 1
            continue
        reported += 1
        print(f"== {run}")
        for cell, clock, low, high in sorted(sinks):
            print(f"   {low:6.3f} ns  {cell}  ({clock})")
    if not reported:
        print(f"strobe_delay: no routed run under {args.root}")
    return 1 if failures or not reported else 0


if __name__ == "__main__":
    sys.exit(main())
