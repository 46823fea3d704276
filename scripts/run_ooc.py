#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import glob
import json
import os
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELLS = ["LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4"]
HEADINGS = ["LUT4", "CCU2C", "FF", "DP16KD", "MULT", "LUTRAM"]
WIDTHS = [6, 6, 6, 6, 4, 6]
PLACERS = ("static", "heap", "sa")
NEXTPNR = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--out-of-context",
           "--threads", "1"]


def read_units(path):
    units = []
    with open(path, newline="") as f:
        for line, row in enumerate(csv.DictReader(f), start=2):
            try:
                clocks = row["clocks"].split()
                if len(clocks) == 1 and "=" not in clocks[0]:
                    targets = {None: float(clocks[0])}
                else:
                    targets = {net: float(mhz) for net, mhz in (c.split("=") for c in clocks)}
                if row["placer"] not in PLACERS:
                    raise ValueError(f"placer {row['placer']!r} is not one of {', '.join(PLACERS)}")
                if row["stand_ins"] not in ("yes", "no"):
                    raise ValueError(f"stand_ins {row['stand_ins']!r} is not yes or no")
                limit = float(row["limit_min"])
                if limit <= 0:
                    raise ValueError("limit_min must be positive")
                units.append({
                    "name": row["unit"],
                    "top": row["top"],
                    "params": row["params"].split(),
                    "targets": targets,
                    "stand_ins": row["stand_ins"] == "yes",
                    "placer": row["placer"],
                    "limit": limit * 60,
                })
            except (KeyError, TypeError, ValueError) as error:
                sys.exit(f"run_ooc: {path} line {line}: {error}")
    if not units:
        sys.exit(f"run_ooc: no unit in {path}")
    return units


def run(command, cwd, log, timeout, env=None):
    # Each tool runs in its own process group, so that a time-out also ends the
    # yosys.bin or nextpnr child behind a wrapper script.
    if timeout <= 0:
        with open(log, "w") as f:
            f.write("run_ooc: no time left in the unit's limit\n")
        return None
    with open(log, "w") as f:
        process = subprocess.Popen(command, cwd=cwd, stdout=f, stderr=subprocess.STDOUT, env=env,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            f.write(f"\nrun_ooc: timed out after {timeout:.0f} s\n")
            return None


def synthesize(unit, src, out, timeout):
    netlist = os.path.join(out, unit["top"] + ".json")
    log = os.path.join(out, "yosys.log")

    # The stand-ins replace the cell library, so they cannot go through ooc.tcl,
    # which always reads it.
    if unit["stand_ins"]:
        params = " ".join(f"-G {p}" for p in unit["params"])
        sources = " ".join(sorted(glob.glob(os.path.join(src, "rtl", "*.sv"))))
        script = (f"read_slang {os.path.join(ROOT, 'flow', 'ooc_stand_ins.sv')} {params} "
                  f"--top {unit['top']} {sources}; "
                  f"synth_ecp5 -top {unit['top']} -nowidelut -run :map_ffs; "
                  # the flip-flop mapping of flow/ooc.tcl: synchronous resets as logic in front of D
                  "dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r; "
                  f"synth_ecp5 -top {unit['top']} -nowidelut -run map_ffs: -json {netlist}; "
                  f"tee -q -o {os.path.join(out, 'stat.txt')} stat")
        status = run(["yosys", "-q", "-p", script], src, log, timeout)
    else:
        env = dict(os.environ, TOP=unit["top"], OUT=out, PARAMS=" ".join(unit["params"]))
        status = run(["yosys", "-q", "-c", os.path.join(ROOT, "flow", "ooc.tcl")], src, log, timeout, env)

    if status is None:
        return None, f"synthesis ran past the unit's limit of {unit['limit'] / 60:g} min"
    if status != 0 or not os.path.exists(netlist):
        return None, f"synthesis failed, see {log}"
    return netlist, None


def count_cells(netlist):
    design = json.load(open(netlist))
    counts = dict.fromkeys(CELLS, 0)
    for module in design["modules"].values():
        if module.get("attributes", {}).get("top"):
            for cell in module["cells"].values():
                if cell["type"] in counts:
                    counts[cell["type"]] += 1
    return counts


def place_and_route(unit, netlist, out, timeout, seed):
    report = os.path.join(out, "report.json")
    if os.path.exists(report):
        os.remove(report)
    command = NEXTPNR + ["--placer", unit["placer"], "--seed", str(seed), "--json", netlist, "--report", report]
    if None in unit["targets"]:
        command += ["--freq", f"{unit['targets'][None]:g}"]
    else:
        clocks = os.path.join(out, "clocks.py")
        with open(clocks, "w") as f:
            for net, mhz in unit["targets"].items():
                f.write(f'ctx.addClock("{net}", {mhz:g})\n')
        command += ["--pre-pack", clocks]
    status = run(command, out, os.path.join(out, "nextpnr.log"), timeout)
    if status is None:
        return None, f"place and route ran past the unit's limit of {unit['limit'] / 60:g} min"
    if not os.path.exists(report):
        return None, f"no timing report (nextpnr exit {status})"
    fmax = json.load(open(report)).get("fmax", {})
    if not fmax:
        return None, f"no clock in the timing report (nextpnr exit {status})"
    return fmax, None


def judge(unit, fmax):
    clocks, errors = [], []
    for name, figures in sorted(fmax.items()):
        target = unit["targets"].get(None, unit["targets"].get(name))
        if target is None:
            errors.append(f"clock {name} has no target")
        clocks.append((name, figures["achieved"], target))
    for name in unit["targets"]:
        if name is not None and name not in fmax:
            errors.append(f"no figure for clock {name}")
    return clocks, "; ".join(errors) or None


def run_unit(unit, src, root, seed):
    out = os.path.join(root, unit["name"])
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    result = {"unit": unit, "cells": None, "clocks": [], "error": None, "seconds": None}
    start = time.monotonic()
    deadline = start + unit["limit"]

    try:
        netlist, error = synthesize(unit, src, out, deadline - time.monotonic())
        if error:
            result["error"] = error
            return result
        result["cells"] = count_cells(netlist)

        fmax, error = place_and_route(unit, netlist, out, deadline - time.monotonic(), seed)
        if error:
            result["error"] = error
            return result
        result["clocks"], result["error"] = judge(unit, fmax)
    except Exception as error:          # the unit fails, the others go on
        result["error"] = f"{type(error).__name__}: {error}"
    finally:
        result["seconds"] = time.monotonic() - start
    return result


def main():
    ap = argparse.ArgumentParser(description="Out-of-context synthesis, placement and timing of each unit")
    ap.add_argument("units", nargs="*", help="unit names from the list (default all)")
    ap.add_argument("--list", default=os.path.join(ROOT, "flow", "ooc_units.csv"))
    ap.add_argument("--out", default=os.path.join(ROOT, "build", "ooc"))
    ap.add_argument("--jobs", type=int, default=4)
    ap.add_argument("--seed", type=int, default=1, help="nextpnr placer seed")
    args = ap.parse_args()
    if args.jobs < 1:
        sys.exit("run_ooc: --jobs must be at least 1")

    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            sys.exit(f"run_ooc: {tool} not found")
    units = read_units(args.list)
    if args.units:
        unknown = set(args.units) - {u["name"] for u in units}
        if unknown:
            sys.exit("run_ooc: unknown unit " + ", ".join(sorted(unknown)))
        units = [u for u in units if u["name"] in args.units]

    # RTL SNAPSHOT
    # Every unit is built from one copy of rtl/, taken before any run starts.
    root = os.path.abspath(args.out)
    src = os.path.join(root, "src")
    shutil.rmtree(src, ignore_errors=True)
    os.makedirs(os.path.join(src, "rtl"))
    sources = glob.glob(os.path.join(ROOT, "rtl", "*.sv"))
    if not sources:
        sys.exit("run_ooc: no RTL in rtl/")
    for path in sources:
        shutil.copy(path, os.path.join(src, "rtl"))

    # RUNS
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda u: run_unit(u, src, root, args.seed), units))

    # TABLE
    print(f"seed {args.seed}, placer and limit per unit from {os.path.relpath(args.list, ROOT)}")
    header = f"{'unit':20s} " + " ".join(f"{h:>{w}s}" for h, w in zip(HEADINGS, WIDTHS)) + \
             f"  {'placer':6s} {'min':>5s}  {'clock':10s} {'MHz':>7s} {'target':>7s}  met"
    print(header)
    print("-" * len(header))
    passed = failed = 0
    for result in results:
        unit = result["unit"]
        cells = result["cells"]
        counts = " ".join(f"{cells[c]:>{w}d}" for c, w in zip(CELLS, WIDTHS)) if cells \
            else " ".join(f"{'-':>{w}s}" for w in WIDTHS)
        counts += f"  {unit['placer']:6s} {result['seconds'] / 60:5.1f}"
        ok = result["error"] is None and bool(result["clocks"]) \
            and all(target is not None and achieved >= target for _, achieved, target in result["clocks"])
        rows = result["clocks"] or [("-", None, None)]
        for i, (clock, achieved, target) in enumerate(rows):
            name = unit["name"] if i == 0 else ""
            figures = counts if i == 0 else " " * len(counts)
            mhz = f"{achieved:7.1f}" if achieved is not None else f"{'-':>7s}"
            goal = f"{target:7.2f}" if target is not None else f"{'-':>7s}"
            met = "yes" if achieved is not None and target is not None and achieved >= target else "NO"
            print(f"{name:20s} {figures}  {clock:10s} {mhz} {goal}  {met}")
        if result["error"]:
            print(f"{'':20s} error: {result['error']}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
