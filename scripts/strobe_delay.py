#!/usr/bin/env python3
"""Routed delays of the frame strobe's stages from its I/O register to the copies, per seed.

Reads the detailed net timing of report.json (nextpnr --detailed-timing-report). The pin must
drive no fabric net, since its only load is the I/O register in the pin's IOLOGIC, and every
stage must have its routed net. A run folder without the report, with a fabric net on the pin or
with a stage missing is an error, unless flow/pnr.sh ended that seed at its limit (timed_out),
which is listed as not routed. A root with no routed run is an error.
"""
import argparse
import glob
import json
import os
import sys

PIN_NET = "frame_strobe$TRELLIS_IO_IN"

# Nets of each stage by the register that drives them. nextpnr lists no net timing for the
# IOLOGIC's output, so the hop from the pin register is seen only in the datapath clock's paths.
STAGES = [
    ("strobe_taken to the first stages", "u_strobe_input.strobe_taken_"),
    ("capture chain, near to middle", "u_strobe_input.capture_near_"),
    ("capture chain, middle to far", "u_strobe_input.capture_middle_"),
    ("capture chain, far to the four copies", "u_strobe_input.capture_far_"),
    ("capture copies to their synchronizers", "u_strobe_input.g_capture["),
    ("link and datapath chain", "u_strobe_input.stage_"),
    ("link copy to the link strobe flop", "u_strobe_input.link_copy_n_"),
    ("datapath copy to the timeline", "u_strobe_input.ref_copy_"),
]


def stage_delays(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    nets = report.get("detailed_net_timings")
    if not nets:
        raise ValueError(f"{report_path}: no detailed net timing")
    pin = [net for net in nets if net.get("net") == PIN_NET]
    if pin:
        loads = ", ".join(endpoint["cell"] for endpoint in pin[0]["endpoints"][:3])
        raise ValueError(f"{report_path}: the strobe pin drives fabric loads ({loads}), "
                         f"so its I/O register is not packed")

    rows = []
    missing = []
    for label, driver in STAGES:
        loads = [endpoint for net in nets if net.get("driver", "").startswith(driver)
                 for endpoint in net["endpoints"]]
        if not loads:
            missing.append(driver)
            continue
        rows.append((label, max(endpoint["delay"][1] for endpoint in loads), len(loads)))
    if missing:
        raise ValueError(f"{report_path}: no routed net from {', '.join(missing)}")
    return rows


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
            rows = stage_delays(report_path)
        except (ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
            print(f"== {run}: {error}")
            failures += 1
            continue
        reported += 1
        print(f"== {run}")
        for label, delay, count in rows:
            print(f"   {delay:6.3f} ns  {label} ({count} loads)")
    if not reported:
        print(f"strobe_delay: no routed run under {args.root}")
    return 1 if failures or not reported else 0


if __name__ == "__main__":
    sys.exit(main())
