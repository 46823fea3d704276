#!/usr/bin/env python3
"""Summarize nextpnr-ecp5 runs: setup and hold per clock, utilization, exit status, routing effort.

Every run folder must hold report.json, nextpnr.log, exit_status and version. A missing
file, a clock without a figure, a log without the post-route timing report or the router's
progress table, or an unparsed hold report is an error, never a pass.
"""
import argparse
import glob
import json
import os
import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO",
             "EHXPLLL", "IOLOGIC", "SIOLOGIC", "ECLKSYNCB", "CLKDIVF"]

# NEXTPNR 0.11.1 LOG TEXTS
PARSED_VERSION = "0.11.1"
ROUTED = re.compile(r"^Info: Routing complete\.$")
PATH_REPORT = re.compile(r"^Info: Critical path report for (clock|cross-domain path) ")
HOLD_HEADER = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_TITLE = re.compile(r"^(ERROR|Warning): Hold/min time violation for "
                        r"(?:clock '(?P<clock>[^']+)'|path '(?P<start>[^']+)' -> '(?P<end>[^']+)'):$")
SEGMENT = re.compile(r"^Info: +([a-z-]+) +(-?\d+\.\d+) +(-?\d+\.\d+) (Source|Net) ")
PATH_END = re.compile(r"^Info: -?\d+\.\d+ ns logic, -?\d+\.\d+ ns routing$")
CONTINUATION = re.compile(r"^Info: {20,}\S")
HOLD_WORD = re.compile(r"hold/min", re.IGNORECASE)
ROUTER_ROW = re.compile(r"^Info: +(\d+) \| +\d+ +\d+ \| +\d+ +\d+ \| +(\d+)\| +[\d.]+ +([\d.]+)\|$")


class SummaryError(Exception):
    pass


class EndedByFlow(SummaryError):
    pass


def clock_name(event):
    return re.sub(r"^(posedge|negedge) ", "", event)


def routing_progress(lines):
    """Iterations, seconds and arcs left in router1's last progress row, or None without a row.

    The iteration count depends only on the netlist, seed and flow, so it tells a harder
    netlist from a slower machine, which shows in the seconds per iteration instead.
    """
    last = None
    for line in lines:
        row = ROUTER_ROW.match(line)
        if row:
            last = row
    if last is None:
        return None
    return int(last.group(1)), float(last.group(3)), int(last.group(2))


def routing_text(progress):
    iterations, seconds, remaining = progress
    per_iteration = 1000.0 * seconds / iterations if iterations else 0.0
    text = f"{iterations:,} iterations in {seconds:,.0f} s ({per_iteration:.2f} ms per iteration)"
    return text + (f", {remaining:,} arcs left" if remaining else "")


def parse_hold(lines, run):
    """Return the post-route hold violations as (launch, capture, slack) tuples and the total count."""
    routed = [i for i, line in enumerate(lines) if ROUTED.match(line)]
    if not routed:
        raise SummaryError(f"{run}: no 'Routing complete.' in nextpnr.log, hold analysis not shown")
    post_route = lines[routed[-1] + 1:]

    # The hold check runs in the same post-route pass that prints the critical paths, and nextpnr
    # prints no hold line at all when it finds no violation. The path reports are the proof that
    # the pass ran.
    if not any(PATH_REPORT.match(line) for line in post_route):
        raise SummaryError(f"{run}: no post-route critical path report, hold analysis not shown")

    headers = [i for i, line in enumerate(post_route) if HOLD_HEADER.match(line)]
    titles = [line for line in post_route if HOLD_TITLE.match(line)]
    if len(headers) > 1:
        raise SummaryError(f"{run}: {len(headers)} hold reports after routing")
    if not headers:
        stray = [line for line in post_route if HOLD_WORD.search(line)]
        if stray:
            raise SummaryError(f"{run}: unparsed hold line: {stray[0]}")
        return [], 0

    total = int(HOLD_HEADER.match(post_route[headers[0]]).group(1))
    listed = min(total, 10)
    violations = []
    position = headers[0] + 1
    while len(violations) < listed:
        while position < len(post_route) and post_route[position].strip() == "":
            position += 1
        if position >= len(post_route):
            raise SummaryError(f"{run}: hold report lists {len(violations)} of {listed} paths, then ends")
        title = HOLD_TITLE.match(post_route[position])
        if not title:
            raise SummaryError(f"{run}: hold report lists {len(violations)} of {listed} paths, "
                               f"then: {post_route[position]}")
        if title.group("clock"):
            launch = capture = clock_name(title.group("clock"))
        else:
            launch, capture = clock_name(title.group("start")), clock_name(title.group("end"))

        # The running total of the last segment (the hold time) is the path's slack
        slack = None
        last_type = None
        position += 1
        while True:
            if position >= len(post_route):
                raise SummaryError(f"{run}: hold path into {capture} is cut short")
            line = post_route[position]
            position += 1
            segment = SEGMENT.match(line)
            if segment:
                last_type, slack = segment.group(1), float(segment.group(3))
            elif PATH_END.match(line):
                break
            elif line.strip() == "Info:       type curr  total name" or CONTINUATION.match(line):
                continue
            else:
                raise SummaryError(f"{run}: unparsed hold line: {line}")
        if last_type != "hold":
            raise SummaryError(f"{run}: hold path into {capture} has no hold segment")
        violations.append((launch, capture, slack))

    if len(titles) != listed:
        raise SummaryError(f"{run}: {len(titles)} hold paths printed, {listed} expected from the count")
    return violations, total


def summarize(run):
    report_path = os.path.join(run, "report.json")
    log_path = os.path.join(run, "nextpnr.log")
    status_path = os.path.join(run, "exit_status")
    version_path = os.path.join(run, "version")
    timed_out_path = os.path.join(run, "timed_out")
    if os.path.exists(timed_out_path):
        with open(timed_out_path) as handle:
            limit = handle.read().strip()
        progress = None
        if os.path.exists(log_path):
            with open(log_path) as handle:
                progress = routing_progress(handle.read().splitlines())
        reached = f"; routing reached {routing_text(progress)}" if progress else ""
        raise EndedByFlow(f"{run}: ended by the flow after its limit of {limit}, not routed{reached}")
    for path in (report_path, log_path, status_path, version_path):
        if not os.path.exists(path):
            raise SummaryError(f"{path} is missing")

    # The log texts parsed below are those of one nextpnr release
    with open(version_path) as handle:
        version = handle.read()
    if "nextpnr-" + PARSED_VERSION not in version:
        raise SummaryError(f"{run}: nextpnr version is not {PARSED_VERSION}: {version.strip()}")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        with open(status_path) as handle:
            status = int(handle.read().strip())
    except ValueError as error:
        raise SummaryError(f"{run}: unreadable report.json or exit_status ({error})")
    with open(log_path) as handle:
        lines = handle.read().splitlines()

    # SETUP
    clocks = {}
    for name, figures in sorted(report.get("fmax", {}).items()):
        clocks[name] = (figures["achieved"], figures["constraint"])
    if not clocks:
        raise SummaryError(f"{report_path} has no clock figures")

    # HOLD
    violations, total = parse_hold(lines, run)
    hold = {}
    for launch, capture, slack in violations:
        hold.setdefault(capture, []).append((launch, slack))

    # ROUTING EFFORT
    progress = routing_progress(lines)
    if progress is None:
        raise SummaryError(f"{run}: no router progress row in nextpnr.log")

    util = {k: report["utilization"][k] for k in RESOURCES if k in report.get("utilization", {})}
    return status, clocks, hold, total, util, progress


def print_run(run, status, clocks, hold, total, util, progress):
    setup_met = all(achieved >= target for achieved, target in clocks.values())
    met = setup_met and total == 0 and status == 0
    print(f"== {run}: {'met' if met else 'NOT MET'} (nextpnr exit {status})")
    for name in sorted(set(clocks) | set(hold)):
        if name in clocks:
            achieved, target = clocks[name]
            setup = f"{achieved:8.2f} MHz  target {target:8.2f}  {'ok' if achieved >= target else 'FAIL'}"
        else:
            setup = f"{'no setup figure':37s}"
        paths = hold.get(name, [])
        if paths:
            worst = min(slack for _, slack in paths)
            hold_text = f"hold {len(paths)} listed, worst {worst:.2f} ns  FAIL"
        else:
            hold_text = "hold no violation"
        print(f"   {name:48s} {setup}  {hold_text}")
    for name, paths in sorted(hold.items()):
        for launch, slack in sorted(paths, key=lambda path: path[1]):
            print(f"   hold {launch} -> {name}: slack {slack:.2f} ns")
    if total > sum(len(paths) for paths in hold.values()):
        print(f"   hold: {total} violations, nextpnr lists the 10 worst")
    else:
        print(f"   hold: {total} violations after routing")
    print("   " + ", ".join(f"{k} {v['used']}/{v['available']}" for k, v in util.items()))
    print(f"   routing: {routing_text(progress)}")
    return met


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root")
    parser.add_argument("--committed-seed", type=int, default=1,
                        help="the seed whose bitstream the release packs")
    parser.add_argument("--seeds", type=int, default=4, help="seeds that every image must report")
    args = parser.parse_args()
    runs = sorted(glob.glob(os.path.join(args.root, "*", "seed*")))
    if not runs:
        print(f"pnr_summary: no runs under {args.root}")
        return 1
    # A seed is reported when it has its figures or was ended by the flow's limit
    results = {}
    reported = {}
    for run in runs:
        image = os.path.basename(os.path.dirname(run))
        seed = int(os.path.basename(run)[len("seed"):])
        try:
            met = print_run(run, *summarize(run))
            reported.setdefault(image, set()).add(seed)
        except SummaryError as error:
            print(f"== {run}: NOT MET (summary error)")
            print(f"   pnr_summary: {error}")
            met = False
            if isinstance(error, EndedByFlow):
                reported.setdefault(image, set()).add(seed)
        results.setdefault(image, {})[seed] = met

    failed_runs = sum(1 for seeds in results.values() for met in seeds.values() if not met)
    print(f"{len(runs) - failed_runs} passed, {failed_runs} failed")

    # An image passes when every seed reported, and the committed seed and at least one other
    # seed meet every clock
    failures = 0
    for image, seeds in sorted(results.items()):
        others = [seed for seed, met in seeds.items() if met and seed != args.committed_seed]
        committed = seeds.get(args.committed_seed, False)
        count = len(reported.get(image, ()))
        passed = committed and count == args.seeds and (args.seeds == 1 or len(others) >= 1)
        failures += 0 if passed else 1
        met_list = " ".join(str(seed) for seed, met in sorted(seeds.items()) if met) or "none"
        print(f"{image}: {'PASS' if passed else 'FAIL'} (committed seed {args.committed_seed} "
              f"{'met' if committed else 'not met'}; seeds met: {met_list}; "
              f"{count} of {args.seeds} seeds reported)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
