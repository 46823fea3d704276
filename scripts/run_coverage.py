#!/usr/bin/env python3
"""Line coverage of the RTL by the top-level testbench cases, per rtl/ file."""

import argparse
import concurrent.futures
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import run_tb  # noqa: E402

ROOT = run_tb.ROOT
TARGET = 90.0


# Verilator rejects the model's procedural 'z on dq_out, so the build uses a two-state copy. The
# model drives dq_drive beside dq_out, so nothing is lost but its contention check, which then
# tests the controller's delayed output enable from the testbench instead of a floating dq_in.
TWO_STATE = [("dq_out    = 'z;", "dq_out    = '0;"),
             ("dq_out   <= #(T_OH) 'z;", "dq_out   <= #(T_OH) '0;"),
             ("dq_in !== 32'hzzzzzzzz", "tb_top.sdram_board_oe")]


def sdram_model_two_state(folder):
    text = (ROOT / "sim" / "sdram_model.sv").read_text()
    for old, new in TWO_STATE:
        if old not in text:
            raise ValueError("sim/sdram_model.sv has no %r to make two-state" % old)
        text = text.replace(old, new)
    path = folder / "sdram_model_two_state.sv"
    path.write_text(text)
    return path


def compile_coverage(layers, folder, jobs):
    """The testbench of run_tb.py with line coverage and the SDRAM model behind the pins."""
    folder.mkdir(parents=True, exist_ok=True)
    sources = run_tb.rtl_sources()
    testbench = [sdram_model_two_state(folder)] + [path for path in run_tb.tb_sources()
                                                   if path.name != "sdram_model.sv"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1fs", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "tb_top", "-GLAYERS=%d" % layers, "-I%s" % (ROOT / "tb"),
               "--Mdir", str(folder), "-o", "sim", "-j", str(jobs), "-CFLAGS", "-O1",
               "--coverage-line", "-DTB_SDRAM_MODEL"]
    command += [str(path) for path in sources] + [str(path) for path in testbench]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return folder / "sim" if result.returncode == 0 else None


def prepare(specs, build, pool):
    """Case folders with their stimulus from the model, as run_tb.py makes them."""
    folders, errors = {}, {}
    stimuli = {}
    for spec in specs:
        folder = (build / "cases" / spec["name"]).resolve()
        folder.mkdir(parents=True, exist_ok=True)
        folders[spec["name"]] = folder
        if "same_as" not in spec["stimulus"]:
            stimuli[spec["name"]] = pool.submit(run_tb.generate_stimulus, spec, folder)
    for name, future in stimuli.items():
        try:
            future.result()
        except Exception as error:
            errors[name] = ["stimulus: %s: %s" % (type(error).__name__, error)]
    for spec in specs:
        base = spec["stimulus"].get("same_as")
        if not base:
            continue
        try:
            if base not in folders:
                found = [item for item in run_tb.load_specs([base], run_tb.CASES) if not item.get("missing")]
                if not found:
                    raise ValueError("no case %s to take the stimulus from" % base)
                folders[base] = (build / "cases" / base).resolve()
                folders[base].mkdir(parents=True, exist_ok=True)
                run_tb.generate_stimulus(found[0], folders[base])
            if base in errors:
                raise RuntimeError("stimulus of %s failed" % base)
            run_tb.link_stimulus(spec, folders[spec["name"]], folders[base])
        except Exception as error:
            errors[spec["name"]] = ["stimulus: %s: %s" % (type(error).__name__, error)]
    return folders, errors


def run_one(spec, binary, folder, timeout):
    data = folder / "coverage.dat"
    if data.exists():
        data.unlink()
    errors, notes = run_tb.run_case(spec, binary, folder, timeout, ["+verilator+coverage+file+%s" % data])
    if not data.exists():
        errors = errors + ["no coverage data written"]
    return errors, notes


# LCOV RECORDS
def read_info(path):
    """{source file: {line: count}} from an lcov file written by verilator_coverage."""
    table = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("SF:"):
            current = table.setdefault(str(Path(line[3:]).resolve()), {})
        elif line.startswith("DA:") and current is not None:
            number, count = line[3:].split(",")[:2]
            current[int(number)] = current.get(int(number), 0) + int(count)
        elif line.strip() and not line.startswith(("TN:", "end_of_record", "LF:", "LH:", "FN", "BR", "BRDA",
                                                   "BRF", "BRH")):
            raise ValueError("%s: unparsed line %r" % (path, line))
    return table


def ranges(numbers):
    spans = []
    for n in sorted(numbers):
        if spans and n == spans[-1][1] + 1:
            spans[-1][1] = n
        else:
            spans.append([n, n])
    return ", ".join("%d" % a if a == b else "%d-%d" % (a, b) for a, b in spans)


def table(info, built):
    """Rows per rtl/ file. A file of the build with no line points (packages, tables, pure wiring)
    has no row value; one missing from the build is reported."""
    rows = []
    missing = []
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        lines = info.get(str(path.resolve()))
        if not lines:
            rows.append((path.name, 0, 0, None))
            if str(path.resolve()) not in built:
                missing.append(path.name)
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        rows.append((path.name, len(lines), hit, [n for n, count in lines.items() if count == 0]))
    return rows, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names, all of tests/cases by default")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "coverage")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per simulation")
    parser.add_argument("--merge-only", action="store_true", help="merge the data of the last run again")
    parser.add_argument("--spec-dir", type=Path, default=run_tb.CASES, help="case descriptions")
    args = parser.parse_args()
    build = args.build.resolve()
    run_tb.CASES = args.spec_dir.resolve()

    specs = [spec for spec in run_tb.load_specs(args.cases, run_tb.CASES)]
    results = {spec["name"]: (["no such case in tests/cases"], []) for spec in specs if spec.get("missing")}
    specs = [spec for spec in specs if not spec.get("missing")]
    if not specs:
        print("no cases to run")
        return 1

    if not args.merge_only:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            layer_set = sorted({spec["stimulus"]["layers"] for spec in specs})
            builds = {layers: pool.submit(compile_coverage, layers, build / ("obj_l%d" % layers),
                                          max(1, args.jobs // len(layer_set))) for layers in layer_set}
            folders, errors = prepare(specs, build, pool)
            binaries = {layers: future.result() for layers, future in builds.items()}
            runs = {}
            for spec in specs:
                name = spec["name"]
                binary = binaries[spec["stimulus"]["layers"]]
                if name in errors:
                    results[name] = (errors[name], [])
                elif binary is None:
                    results[name] = (["verilator build failed, see %s" % (build / ("obj_l%d" % spec["stimulus"]["layers"])
                                                                          / "build.log")], [])
                else:
                    runs[name] = pool.submit(run_one, spec, binary, folders[name], args.timeout)
            for name, future in runs.items():
                try:
                    results[name] = future.result()
                except Exception as error:
                    results[name] = (["checker: %s: %s" % (type(error).__name__, error)], [])
        failed_cases = run_tb.report(results)
    else:
        failed_cases = 0

    # MERGE
    data = sorted(str(path) for path in (build / "cases").glob("*/coverage.dat")
                  if path.parent.name in {spec["name"] for spec in specs})
    names = {Path(path).parent.name for path in data}
    absent = sorted({spec["name"] for spec in specs} - names)
    for name in absent:
        print("FAIL %s: no coverage data" % name)
    if not data:
        print("no coverage data to merge")
        return 1
    info = build / "merged.info"
    result = subprocess.run(["verilator_coverage", "--write", str(build / "merged.dat")] + data,
                            capture_output=True, text=True)
    if result.returncode != 0:
        print("verilator_coverage --write failed: %s" % result.stderr.strip())
        return 1
    result = subprocess.run(["verilator_coverage", "--write-info", str(info), str(build / "merged.dat")],
                            capture_output=True, text=True)
    if result.returncode != 0 or not info.exists():
        print("verilator_coverage --write-info failed: %s" % result.stderr.strip())
        return 1
    built = {str(path.resolve()) for path in run_tb.rtl_sources()}
    rows, missing = table(read_info(info), built)

    # TABLE
    lines = ["| Unit | Lines | Covered | % |", "|---|---|---|---|"]
    total = covered = 0
    below = []
    for name, count, hit, uncovered in rows:
        if uncovered is None:
            lines.append("| %s | 0 | 0 | no line points |" % name)
            continue
        total += count
        covered += hit
        percent = 100.0 * hit / count if count else 100.0
        lines.append("| %s | %d | %d | %.1f |" % (name, count, hit, percent))
        if percent < TARGET:
            below.append("%s (%.1f %%): lines %s" % (name, percent, ranges(uncovered)))
    overall = 100.0 * covered / total if total else 0.0
    lines.append("| all RTL | %d | %d | %.1f |" % (total, covered, overall))
    text = "\n".join(lines) + "\n\nUnder %.0f %%:\n" % TARGET + "\n".join("- " + item for item in below) + "\n"
    if missing:
        text += "\nNot in the build: %s\n" % ", ".join(missing)
    (build / "coverage.txt").write_text(text)
    print(text)
    print("cases: %d with coverage data of %d; table in %s" % (len(names), len(specs), build / "coverage.txt"))

    # A missing case, a missing unit or a total under the target fails the run
    return 1 if failed_cases or absent or missing or overall < TARGET else 0


if __name__ == "__main__":
    sys.exit(main())
