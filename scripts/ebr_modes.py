#!/usr/bin/env python3
"""DP16KD cells of a synthesized or routed netlist, counted by memory and output register mode.

A memory is the cell name up to its column or bit index. With --outreg, every DP16KD whose name
contains one of the given strings must have REGMODE_A and REGMODE_B set to OUTREG, and each string
must match at least one cell; the script exits 1 otherwise, and also when the netlist has no
single top module or no DP16KD at all.
"""

import argparse
import collections
import json
import re
import sys

INDEX = re.compile(r"(\.g_column\[\d+\]\.ebr|(\.\d+)+|_DP16KD.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON written by synth_ecp5 or nextpnr-ecp5")
    parser.add_argument("--outreg", nargs="*", default=[], help="name parts whose cells must use OUTREG")
    args = parser.parse_args()

    with open(args.netlist) as f:
        design = json.load(f)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"{args.netlist}: no single top module", file=sys.stderr)
        return 1

    groups = collections.defaultdict(collections.Counter)
    errors = []
    matched = dict.fromkeys(args.outreg, 0)
    for name, cell in sorted(tops[0]["cells"].items()):
        if cell["type"] != "DP16KD":
            continue
        params = cell.get("parameters", {})
        modes = (str(params.get("REGMODE_A", "NOREG")).strip(), str(params.get("REGMODE_B", "NOREG")).strip())
        groups[INDEX.sub("", name)]["/".join(modes)] += 1
        for part in args.outreg:
            if part in name:
                matched[part] += 1
                if modes != ("OUTREG", "OUTREG"):
                    errors.append(f"{name}: REGMODE_A/B {modes[0]}/{modes[1]}")
    if not groups:
        print(f"{args.netlist}: no DP16KD", file=sys.stderr)
        return 1

    total = collections.Counter()
    for memory, modes in sorted(groups.items()):
        print(f"{sum(modes.values()):4d}  {' '.join(f'{m} {n}' for m, n in sorted(modes.items())):24s}  {memory}")
        total.update(modes)
    print(f"{sum(total.values()):4d}  {' '.join(f'{m} {n}' for m, n in sorted(total.items()))}  in total")

    errors += [f"no DP16KD matches '{part}'" for part, count in matched.items() if count == 0]
    for error in errors:
        print(error, file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
