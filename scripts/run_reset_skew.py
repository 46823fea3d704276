#!/usr/bin/env python3
"""Kept settings and table entries against a domain reset whose clear reaches each flip-flop at its own time."""

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import run_tb  # noqa: E402

TIMEOUT = 300
SEED = 1

# Largest delay of an asynchronous clear or set at a flop, in periods of the flop's clock. Each
# flop of the reset tree adds its own, so the copies of one tree also spread.
SPREAD = 0.4


@dataclass
class Case:
    top: str
    period: int                     # domain clock in ps, a divisor of a few control periods
    kept_wires: list                # yosys patterns of the kept settings
    kept_rams: list                 # yosys patterns of the retained RAMs written by the host
    addresses: list                 # (first, last, weight) of the addresses written
    trials: int
    qspi: bool = False              # written through the QSPI pins, not a crossing


# CASES
# The datapath and history cases share one wrapper with the crossing, the whole datapath and the
# four history buffers. Synthesis keeps only the logic that reaches the kept state or the outputs.
CASES = {
    "skew_dp": Case(
        "skew_dp", 8000,
        ["u_datapath.u_regs.settings_q"],
        ["u_datapath.u_table.*"],
        [(0x000, 0x010, 4), (0x011, 0x3FF, 1), (0x400, 0x7FF, 4), (0x800, 0x8FF, 3), (0x900, 0xFFF, 1)],
        200),
    "skew_history": Case(
        "skew_dp", 8000,
        ["g_history?*?.u_history.*_s"],
        [],
        [(0x00C, 0x00D, 6), (0x000, 0x010, 2), (0xC00, 0xFFF, 1)],
        150),
    "skew_sdram": Case(
        "skew_sdram", 10000,
        ["u_snapshot.source", "u_snapshot.antenna", "u_snapshot.level_enable", "u_snapshot.post_pages"],
        [],
        [(0x000, 0x005, 6), (0x006, 0xFFF, 1)],
        150),
    "skew_link": Case(
        "skew_link", 10000,
        ["u_tx.latency_reg", "u_tx.lane_source", "u_tx.lane_constant", "u_tx.prbs_seed"],
        [],
        [(0x000, 0x005, 6), (0x006, 0xFFF, 1)],
        150),
    "skew_control": Case(
        "skew_control", 20000,
        ["u_control.scratch"],
        [],
        [(0x006, 0x006, 4), (0x000, 0x00F, 3), (0x010, 0xFFF, 1)],
        150, qspi=True),
}


# NETLIST
def synthesize(case, rtl, folder):
    """Generic gate netlist of the case with every asynchronously reset flop as a skew_flop.

    Returns the netlist and the names of its kept wires, memories and RAM instances.
    """
    sources = run_tb.packages_first(rtl.glob("*.sv"))
    stubs = folder / "stubs.v"
    subprocess.run([sys.executable, str(ROOT / "tb" / "gate" / "primitive_stubs.py"), str(stubs)]
                   + [str(path) for path in sources], check=True, stdout=subprocess.DEVNULL)
    netlist = folder / "netlist.v"
    script = ["read_slang -v %s %s %s --top %s" % (stubs, " ".join(str(path) for path in sources),
                                                    ROOT / "tb" / "unit" / "skew_units.sv", case.top),
              "proc", "flatten", "memory_collect"]

    # kept state and the logic behind it, everything else removed
    script += ["select -set kept %s" % " ".join("w:" + pattern for pattern in case.kept_wires),
               "select -assert-min %d @kept" % len(case.kept_wires)]
    for pattern in case.kept_rams:
        script += ["select -set ram t:$mem_v2 t:DP16KD %%u c:%s %%i" % pattern,
                   "select -assert-min 1 @ram",
                   "select -set kept @kept @ram %u"]
    script += ["setattr -set keep 1 @kept",
               "select -set cone @kept o:* %u %ci*",
               "select -set unused t:* @cone %d",
               "delete @unused",
               "opt_clean"]

    # generic gates with whole memories, asynchronously reset flops mapped to the skew model
    script += ["opt -full", "memory -nomap", "opt -full", "techmap", "opt -fast",
               "dfflegalize -cell $_DFF_P_ 01 -cell $_DFFE_PP_ 01 -cell $_DFF_PP?_ 01 -cell $_DFFE_PP?P_ 01",
               "techmap -map %s t:$_DFF_PP?_ t:$_DFFE_PP?P_" % (ROOT / "tb" / "gate" / "skew_map.v"),
               "select -assert-none t:$_DFF_PP?_ t:$_DFFE_PP?P_ t:$_DLATCH* t:$_SR_* t:$_ALDFF* t:$_DFFSR*",
               "opt_clean",
               "tee -o %s select -list @kept" % (folder / "kept.txt"),
               "tee -o %s stat" % (folder / "stat.txt"),
               run_tb.model_parameters(),
               "write_verilog -noattr %s" % netlist]
    (folder / "synth.ys").write_text("\n".join(script) + "\n")
    with open(folder / "synth.log", "w") as log:
        result = subprocess.run(["yosys", "-q", "-s", str(folder / "synth.ys")], stdout=log,
                                stderr=subprocess.STDOUT, timeout=TIMEOUT)
    if result.returncode != 0:
        raise RuntimeError("yosys failed, see %s" % (folder / "synth.log"))
    kept = [line.split("/", 1)[1] for line in (folder / "kept.txt").read_text().split() if "/" in line]
    return netlist, kept


def regions(netlist, kept):
    """(name, path, width, depth, register) of each kept region, from the netlist's declarations.

    A kept wire that is not a register is a copy of another one, merged by synthesis.
    """
    text = netlist.read_text()
    found = []
    for name in kept:
        path = name if re.fullmatch(r"\w+", name) else "\\%s " % name
        escaped = re.escape(path) if path != name else re.escape(name) + r"\b"
        memory = re.search(r"^\s*reg\s+\[(\d+):0\]\s+%s\s*\[(\d+):0\];" % escaped, text, re.M)
        instance = re.search(r"^\s*(?:\)|DP16KD)\s*%s\s*\(" % escaped, text, re.M)
        wire = re.search(r"^\s*(wire|reg)\s+(?:\[(\d+):0\]\s+)?%s\s*(?:=[^;]*)?;" % escaped, text, re.M)
        if memory:
            found.append((name, path, int(memory.group(1)) + 1, int(memory.group(2)) + 1, True))
        elif instance:
            # the simulation model's array of 1,024 rows of 18 bits
            found.append((name + ".rows", path + ".rows", 18, 1024, True))
        elif wire:
            found.append((name, path, int(wire.group(2) or 0) + 1, 1, wire.group(1) == "reg"))
        else:
            raise RuntimeError("kept state %s not declared in the netlist" % name)
    return found


def case_file(name, case, found, path):
    """The testbench's case include: netlist name, domain clock, kept state and addresses."""
    lines = ["`define SKEW_TOP %s" % case.top] + (["`define SKEW_QSPI"] if case.qspi else []) + [
             "localparam bit QSPI = %d;" % case.qspi,
             "localparam string CASE_NAME = \"%s\";" % name,
             "localparam int DOMAIN_PERIOD = %d;" % case.period,
             "localparam int REGIONS = %d;" % len(found)]
    offsets, offset = [], 0
    for _, _, width, depth, _ in found:
        offsets.append(offset)
        offset += width * depth
    lines.append("localparam int KEPT_BITS = %d;" % offset)

    for function, values in (("region_offset", offsets), ("region_width", [f[2] for f in found]),
                             ("region_depth", [f[3] for f in found])):
        lines.append("function automatic int %s(input int r);" % function)
        lines.append("  case (r)")
        lines += ["    %d: return %d;" % (r, value) for r, value in enumerate(values)]
        lines += ["    default: return 0;", "  endcase", "endfunction"]
    lines.append("function automatic string region_name(input int r);")
    lines.append("  case (r)")
    lines += ["    %d: return \"%s\";" % (r, f[0]) for r, f in enumerate(found)]
    lines += ["    default: return \"\";", "  endcase", "endfunction"]

    lines.append("task automatic read_kept(input int copy, output logic [KEPT_BITS-1:0] state);")
    for copy, instance in enumerate(("clean", "gate")):
        lines.append("  if (copy == %d) begin" % copy)
        for (_, path_name, width, depth, _), base in zip(found, offsets):
            if depth == 1:
                lines.append("    state[%d +: %d] = %s.%s;" % (base, width, instance, path_name))
            else:
                lines.append("    for (int i = 0; i < %d; i++) state[%d + %d * i +: %d] = %s.%s[i];"
                             % (depth, base, width, width, instance, path_name))
        lines.append("  end")
    lines.append("endtask")

    lines.append("task automatic write_gate(input logic [KEPT_BITS-1:0] state);")
    for (_, path_name, width, depth, register), base in zip(found, offsets):
        if not register:
            continue
        if depth == 1:
            lines.append("  gate.%s = state[%d +: %d];" % (path_name, base, width))
        else:
            lines.append("  for (int i = 0; i < %d; i++) gate.%s[i] = state[%d + %d * i +: %d];"
                         % (depth, path_name, base, width, width))
    lines.append("endtask")

    total = sum(weight for _, _, weight in case.addresses)
    lines.append("function automatic logic [11:0] pick_address();")
    lines.append("  int pick = $urandom_range(0, %d);" % (total - 1))
    below = 0
    for first, last, weight in case.addresses:
        below += weight
        lines.append("  if (pick < %d) return 12'($urandom_range(%d, %d));" % (below, first, last))
    lines += ["  return 12'h000;", "endfunction"]
    path.write_text("\n".join(lines) + "\n")


# RUN
def run_case(name, case, rtl, work, seed, spread):
    """Build and run one case. Returns (passed, summary line)."""
    start = time.time()
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    try:
        netlist, kept = synthesize(case, rtl, folder)
        found = regions(netlist, kept)
    except (RuntimeError, subprocess.SubprocessError) as error:
        return False, str(error)
    case_file(name, case, found, folder / "skew_case.svh")

    build = subprocess.run(
        ["iverilog", "-g2012", "-o", str(folder / "sim.vvp"), "-I", str(folder), "-s", "tb_reset_skew",
         str(netlist), str(ROOT / "sim" / "ecp5" / "dp16kd.sv"), str(ROOT / "tb" / "gate" / "skew_flop.sv"),
         str(ROOT / "tb" / "unit" / "tb_reset_skew.sv")],
        capture_output=True, text=True, timeout=TIMEOUT)
    (folder / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        return False, "iverilog failed, see %s" % (folder / "build.log")

    try:
        sim = subprocess.run(["vvp", "-n", str(folder / "sim.vvp"), "+seed=%d" % seed, "+reset_seed=%d" % seed,
                              "+reset_spread=%g" % spread, "+trials=%d" % case.trials],
                             cwd=folder, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return False, "timed out after %d s" % TIMEOUT
    log = sim.stdout + sim.stderr
    (folder / "sim.log").write_text(log)
    summary = [line for line in log.splitlines() if line.startswith(name + ":")]
    passed = sim.returncode == 0 and ("PASS " + name) in log and "FAIL" not in log and "ERROR" not in log
    detail = summary[-1] if summary else "no summary line"
    if not passed:
        errors = [line for line in log.splitlines() if line.startswith(("ERROR", "error"))][:4]
        detail += "".join("\n    " + line for line in errors)
    return passed, "%s (%.0f s)" % (detail, time.time() - start)


def run_all(names, rtl, work, jobs, seed=SEED, spread=SPREAD):
    with ThreadPoolExecutor(max_workers=max(jobs, 1)) as pool:
        futures = {name: pool.submit(run_case, name, CASES[name], rtl, work, seed, spread) for name in names}
        results = {}
        for name, future in futures.items():
            try:
                results[name] = future.result()
            except Exception as error:          # a crash of the runner counts against the case
                results[name] = (False, "error: %s" % error)
    return results


def main():
    parser = argparse.ArgumentParser(description="Reset skew against kept settings and tables")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to run (default: all)")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL directory under test")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "reset_skew", help="scratch directory")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--spread", type=float, default=SPREAD, help="largest clear delay per flop, in clock periods")
    args = parser.parse_args()
    unknown = [name for name in args.cases if name not in CASES]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))
    results = run_all(args.cases, args.rtl.resolve(), args.work.resolve(), args.jobs, args.seed, args.spread)
    failed = 0
    for name, (passed, detail) in results.items():
        print("%-15s %s  %s" % (name, "PASS" if passed else "FAIL", detail))
        failed += not passed
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
