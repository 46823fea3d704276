#!/usr/bin/env python3
"""Resources of every unit of both images, from a synthesis that keeps the hierarchy."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]

# Units of the parts list, the instances that make them, the requirements' estimate per
# instance (LUTs, RAMs, multipliers) and the instance count of the estimate
UNITS = [
    ("ADC lane capture, alignment, history buffer", r"g_adc\[\d\]\.u_(capture|reader)$|g_history\[\d\]\.u_history$",
     (900, 2, 0), 4),
    ("Timing, frequency correction, prefix strip", r"u_datapath\..*u_front_end$|u_datapath\.u_timeline$", (1800, 2, 4), 2),
    ("1,024-point FFT, two antennas interleaved", r"u_datapath\..*u_fft$", (4400, 14, 16), 2),
    ("Pilot channel estimator and symbol store", r"u_datapath\.u_(store|pilot|table|pass)$", (4700, 32, 8), 1),
    ("Per-bin covariance accumulator", r"u_datapath\.u_cov$", (3200, 24, 10), 1),
    ("Batched Cholesky, regularization, factor store", r"u_datapath\.u_(factor|factor_store)$", (7500, 18, 20), 1),
    ("Weight solve, combiner, slicer, residual", r"u_datapath\.u_combiner$", (6000, 8, 18), None),
    ("Output link with pseudo-random lanes, SDRAM capture", r"u_output_link$|u_snapshot$|u_sdram_ctrl$", (4000, 8, 0), 1),
    ("Register bus, sync, clock and link monitors", r"u_control$|g_xing\[\d\]\.u_xing$|u_reset_ctrl$|u_clock_gen$",
     (1500, 0, 0), 1),
]


def synthesize(layers, folder, root):
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "hier.json"
    sources = sorted(str(path) for path in (root / "rtl").glob("*.sv"))
    primitives = folder / "primitives.v"
    subprocess.run([sys.executable, str(root / "tb" / "gate" / "primitive_stubs.py"), str(primitives)] + sources,
                   check=True, stdout=subprocess.DEVNULL)
    script = folder / "hier.ys"
    script.write_text(
        "read_slang -v %s --keep-hierarchy -G LAYERS=%d --top cambric_top %s\n"
        # the flip-flop mapping of flow/synth.tcl: synchronous resets as logic in front of D
        "synth_ecp5 -noflatten -top cambric_top -run :map_ffs\n"
        "dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r\n"
        "synth_ecp5 -noflatten -top cambric_top -run map_ffs: -json %s\n" % (primitives, layers, " ".join(sources), netlist))
    with open(folder / "yosys.log", "w") as log:
        result = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=log, stderr=subprocess.STDOUT,
                                cwd=root, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not netlist.exists():
        raise SystemExit("unit_resources: synthesis of LAYERS=%d failed, see %s" % (layers, folder / "yosys.log"))
    return netlist


def instance_totals(netlist):
    """Cell counts of every instance path below the top, each including its own sub-instances."""
    modules = json.loads(netlist.read_text())["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit("unit_resources: %d top modules in %s" % (len(tops), netlist))
    memo = {}

    def primitive(kind):
        # primitives appear as blackbox modules, some under a parameterized name
        return kind.split("\\")[-1] if kind.startswith("$paramod") else kind

    def is_instance(kind):
        return kind in modules and primitive(kind) not in CELLS and not modules[kind].get(
            "attributes", {}).get("blackbox")

    def module_total(name):
        if name not in memo:
            total = dict.fromkeys(CELLS, 0)
            for cell in modules[name]["cells"].values():
                if primitive(cell["type"]) in total:
                    total[primitive(cell["type"])] += 1
                elif is_instance(cell["type"]):
                    for key, value in module_total(cell["type"]).items():
                        total[key] += value
            memo[name] = total
        return memo[name]

    paths = {}

    def walk(name, prefix):
        for cell_name, cell in modules[name]["cells"].items():
            if is_instance(cell["type"]):
                path = (prefix + "." if prefix else "") + cell_name.lstrip("\\")
                paths[path] = module_total(cell["type"])
                walk(cell["type"], path)

    walk(tops[0], "")
    return module_total(tops[0]), paths


def unit_table(layers, netlist):
    whole, paths = instance_totals(netlist)
    rows = []
    claimed = set()
    for title, pattern, estimate, count in UNITS:
        total = dict.fromkeys(CELLS, 0)
        matched = [path for path in paths if re.search(pattern, path)]
        if not matched:
            raise SystemExit("unit_resources: no instance of %s in LAYERS=%d" % (title, layers))
        for path in matched:
            claimed.add(path)
            for key in CELLS:
                total[key] += paths[path][key]
        count = layers if count is None else count
        rows.append((title, count, total, tuple(value * count for value in estimate)))
    rest = dict(whole)
    for _, _, total, _ in rows:
        for key in CELLS:
            rest[key] -= total[key]
    rows.append(("Top-level glue (synchronizers, I/O cells)", 1, rest, None))
    return whole, rows


def luts(total):
    return total["LUT4"] + 2 * total["CCU2C"]


def render(layers, whole, rows):
    lines = ["LAYERS=%d" % layers,
             "| Unit | LUTs (LUT4 + 2 CCU2C) | LUT RAM (DPR16X4) | FF | EBR | MULT | Estimate (LUTs / RAMs / mults) |",
             "|---|---|---|---|---|---|---|"]
    for title, count, total, estimate in rows + [("Total", 1, whole, None)]:
        est = "%s / %s / %s" % tuple("{:,}".format(value) for value in estimate) if estimate else ""
        lines.append("| %s | %s | %s | %s | %s | %s | %s |" % (
            title + (" (x%d)" % count if count > 1 else ""), "{:,}".format(luts(total)),
            "{:,}".format(total["TRELLIS_DPR16X4"]), "{:,}".format(total["TRELLIS_FF"]), total["DP16KD"],
            total["MULT18X18D"], est))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "units")
    parser.add_argument("--layers", type=int, nargs="*", default=[1, 2])
    parser.add_argument("--netlist", type=Path, help="use this hierarchical netlist instead of synthesizing")
    parser.add_argument("--root", type=Path, default=ROOT, help="design tree holding rtl/")
    args = parser.parse_args()
    for layers in args.layers:
        netlist = args.netlist or synthesize(layers, args.out / ("layers%d" % layers), args.root.resolve())
        whole, rows = unit_table(layers, netlist)
        print(render(layers, whole, rows))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
