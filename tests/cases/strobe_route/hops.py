#!/usr/bin/env python3
"""Datapath-clock figures of the frame strobe's stages in a routed strobe_route design."""

import json
import sys

PERIOD = 1e3 / 122.88                    # ns
DP_CLOCK = "posedge $glbnet$dp_clk"

# Nets of each stage, by the name of the register that drives them, in the order of the chain.
# nextpnr lists no net timing for the IOLOGIC's output, so the hop from the pin register is seen
# only through the worst path.
HOPS = [
    ("strobe_taken to the first stages", "u_strobe_input.strobe_taken_"),
    ("capture chain, near to middle", "u_strobe_input.capture_near_"),
    ("capture chain, middle to far", "u_strobe_input.capture_middle_"),
    ("capture chain, far to the four copies", "u_strobe_input.capture_far_"),
    ("link and datapath chain, all three stages", "u_strobe_input.stage_"),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: hops.py report.json")
    report = json.load(open(sys.argv[1]))

    # WORST DATAPATH PATH
    paths = [path for path in report.get("critical_paths", [])
             if path.get("from") == DP_CLOCK and path.get("to") == DP_CLOCK]
    if len(paths) != 1:
        sys.exit(f"hops: {len(paths)} datapath clock paths in the report, expected 1")
    steps = paths[0]["path"]
    worst = sum(step["delay"] for step in steps)
    start = steps[0]["from"]
    end = steps[-1]["to"]
    print(f"worst datapath path {worst:.2f} ns of {PERIOD:.2f} ns: {start['cell']} {tuple(start['loc'])}"
          f" -> {end['cell']} {tuple(end['loc'])}")

    # ROUTED DELAY OF EACH STAGE
    nets = report.get("detailed_net_timings", [])
    missing = []
    for label, driver in HOPS:
        loads = [endpoint for net in nets if net["driver"].startswith(driver) for endpoint in net["endpoints"]]
        if not loads:
            missing.append(driver)
            continue
        delay = max(endpoint["delay"][1] for endpoint in loads)
        print(f"  {label:48s} {delay:5.2f} ns routing, {len(loads)} loads")
    if missing:
        sys.exit("hops: no routed net from " + ", ".join(missing) + " in the report")
    if worst > PERIOD:
        sys.exit(f"hops: worst datapath path {worst:.2f} ns exceeds the {PERIOD:.2f} ns cycle")


if __name__ == "__main__":
    main()
