#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tb" / "unit"))
sys.path.insert(0, str(ROOT / "scripts"))

import run_reset_skew  # noqa: E402

BENCHES = {
    "tb_factor": ("tb_factor", ["cambric_pkg.sv", "factor_mult.sv", "factor_delay.sv", "factor_queue.sv",
                                "factor_rsqrt.sv",
                                "factor_lstep.sv", "factor_sstep.sv", "factor_lane.sv", "factor_engine.sv",
                                "block_ram.sv", "factor_store.sv"], []),
    "tb_pass": ("tb_pass", ["cambric_pkg.sv", "dp_timeline.sv", "pass_ctrl.sv"], []),
    "tb_reg_xing": ("tb_reg_xing", ["cambric_pkg.sv", "sync_bit.sv", "reset_sync.sv", "reg_bus.sv", "reg_xing.sv",
                                    "dp_regs.sv"], []),
    "tb_history": ("tb_history", ["cambric_pkg.sv", "block_ram.sv", "history_buffer.sv"], []),
    "tb_snapshot_writer": ("tb_snapshot_writer", ["cambric_pkg.sv", "sync_bit.sv", "snapshot_writer.sv"], []),
    "tb_fft": ("tb_fft", ["cambric_pkg.sv", "fft_tables_pkg.sv", "block_ram.sv", "fft_bfly.sv", "fft_twiddle.sv",
                          "fft1024.sv"], []),
    "tb_combiner_1l": ("tb_combiner", None, ["-GLAYERS=1"]),
    "tb_combiner_2l": ("tb_combiner", None, ["-GLAYERS=2"]),
}
TIMEOUT = 300


def combiner_sources(rtl):
    # every combiner unit, packages first
    units = sorted(f.name for f in rtl.glob("combiner_*.sv") if f.name != "combiner_pkg.sv")
    return ["cambric_pkg.sv", "combiner_pkg.sv", "block_ram.sv"] + units + ["combiner.sv"]


def run_bench(name, rtl, work, plusargs, cases):
    """Build and run one bench. Returns (passed, summary line)."""
    bench_dir = work / name
    shutil.rmtree(bench_dir, ignore_errors=True)
    bench_dir.mkdir(parents=True)
    for case in cases:
        shutil.copy(work / "cases" / case, bench_dir / case)
    top, files, options = BENCHES[name]
    files = combiner_sources(rtl) if files is None else files
    sources = [rtl / f for f in files] + [ROOT / "tb" / "unit" / (top + ".sv")]
    if "block_ram.sv" in files:
        sources.append(ROOT / "sim" / "ecp5" / "dp16kd.sv")
    missing = [str(f) for f in sources if not f.is_file()]
    if missing:
        return False, "missing " + ", ".join(missing)

    start = time.time()
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", top, "-Mdir", "obj", "-j", "2"] + options + [str(f) for f in sources],
        cwd=bench_dir, capture_output=True, text=True, timeout=TIMEOUT)
    (bench_dir / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        return False, "build failed, see %s" % (bench_dir / "build.log")

    try:
        sim = subprocess.run(["./obj/V" + top] + plusargs, cwd=bench_dir, capture_output=True,
                             text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return False, "timed out after %d s" % TIMEOUT
    log = sim.stdout + sim.stderr
    (bench_dir / "sim.log").write_text(log)
    summary = [line for line in log.splitlines() if line.startswith(name + ":")]
    passed = sim.returncode == 0 and ("PASS " + name) in log and "FAIL" not in log
    detail = summary[-1] if summary else "no summary line"
    if not passed:
        errors = [line for line in log.splitlines() if line.startswith(("ERROR", "%Error"))][:3]
        detail += "".join("\n    " + line for line in errors)
    return passed, "%s (%.0f s)" % (detail, time.time() - start)


def main():
    parser = argparse.ArgumentParser(description="Unit testbenches")
    parser.add_argument("benches", nargs="*", default=list(BENCHES) + list(run_reset_skew.CASES),
                        help="benches and reset skew cases to run (default: all)")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL directory under test")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "unit_tb", help="scratch directory")
    parser.add_argument("--jobs", type=int, default=2, help="benches built and run at the same time")
    args = parser.parse_args()
    unknown = [name for name in args.benches if name not in BENCHES and name not in run_reset_skew.CASES]
    if unknown:
        parser.error("unknown bench %s" % ", ".join(unknown))
    rtl = args.rtl.resolve()
    work = args.work.resolve()
    (work / "cases").mkdir(parents=True, exist_ok=True)

    # STIMULUS FROM THE MODEL
    import unit_cases
    jobs = {}
    if "tb_factor" in args.benches:
        factor = unit_cases.factor_cases(work / "cases")
        jobs["tb_factor"] = (["+records=%d" % factor["records"], "+below=%d" % factor["below"]],
                             ["factor_stim.hex", "factor_expect.hex"])
    if "tb_pass" in args.benches:
        passes = unit_cases.pass_cases(work / "cases")
        jobs["tb_pass"] = (["+changes=%d" % passes["changes"], "+passes=%d" % passes["passes"],
                            "+cycles=%d" % passes["cycles"]], ["pass_stim.hex", "pass_expect.hex"])
    if "tb_reg_xing" in args.benches:
        jobs["tb_reg_xing"] = (["+seed=1"], [])
    if "tb_history" in args.benches:
        history = unit_cases.history_cases(work / "cases")
        jobs["tb_history"] = (["+seed=1", "+arms=%d" % history["arms"]], ["history_arms.hex"])
    if "tb_snapshot_writer" in args.benches:
        jobs["tb_snapshot_writer"] = ([], [])
    if "tb_fft" in args.benches:
        fft = unit_cases.fft_cases(work / "cases")
        jobs["tb_fft"] = (["+runs=%d" % fft["runs"], "+words=%d" % fft["words"], "+windows=%d" % fft["windows"],
                           "+checked=%d" % fft["checked"]],
                          ["fft_runs.hex", "fft_stim.hex", "fft_windows.hex", "fft_expect.hex"])
    for layers in (1, 2):
        name = "tb_combiner_%dl" % layers
        if name in args.benches:
            cases = unit_cases.combiner_cases(work / "cases", layers)
            jobs[name] = (["+records=%d" % cases["records"]],
                          ["combiner_%dl_stim.hex" % layers, "combiner_%dl_expect.hex" % layers])

    # BUILD AND RUN
    with ThreadPoolExecutor(max_workers=max(args.jobs, 1)) as pool:
        futures = {name: pool.submit(run_bench, name, rtl, work, *job) for name, job in jobs.items()}
        results = {}
        for name, future in futures.items():
            try:
                results[name] = future.result()
            except Exception as error:          # a crash of the runner counts against the bench
                results[name] = (False, "error: %s" % error)

    # RESET SKEW ON GATE NETLISTS
    skew = [name for name in args.benches if name in run_reset_skew.CASES]
    results.update(run_reset_skew.run_all(skew, rtl, work / "reset_skew", args.jobs))

    failed = 0
    for name, (passed, detail) in results.items():
        print("%-15s %s  %s" % (name, "PASS" if passed else "FAIL", detail))
        failed += not passed
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
