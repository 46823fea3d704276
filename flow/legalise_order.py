#!/usr/bin/env python3
"""Give the capture and history cells of a synthesized netlist names that sort last.

nextpnr's static placer ends with a strict legalisation that gives single cells their sites in
the order of a priority queue keyed by placement-group size and then by the index of the cell's
name, largest first (placer_static.cc, legalise_placement_strict). The JSON frontend reads the
cells in sorted name order, so the names that sort last get their sites first. Without this
step the capture units (g_adc[*]) and history buffers (g_history[*]) sort after every datapath
unit (u_*) but before nothing that matters, and they were legalised after the front ends had
taken the slices beside the ADC pins (runs/34-legalisation-order). A leading '~' sorts after
every letter, digit, '$' and '_', so these cells are legalised first.

The netlist is rewritten in place. Only cell names change; nets, ports and attributes (src and
hdlname among them) are kept, so the scripts that match cells by source line are unaffected,
and scripts that match by name see the original name after the leading '~'. Exits 1 when no
cell matches a prefix, when a module has no cells, or when a new name is already taken.
"""
import argparse
import json
import sys

PREFIXES = ("g_adc[", "g_history[")
MARK = "~"


def rename(netlist, prefixes=PREFIXES):
    counts = {prefix: 0 for prefix in prefixes}
    for module_name, module in netlist["modules"].items():
        cells = module.get("cells", {})
        renamed = {}
        for name, cell in cells.items():
            prefix = next((p for p in prefixes if name.startswith(p)), None)
            if prefix is not None:
                counts[prefix] += 1
                name = MARK + name
            if name in renamed:
                raise ValueError(f"{module_name}: cell name {name} would be taken twice")
            renamed[name] = cell
        module["cells"] = renamed
    missing = [p for p, n in counts.items() if n == 0]
    if missing:
        raise ValueError(f"no cell name starts with {', '.join(missing)}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="cambric.json from synth_ecp5, rewritten in place")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        netlist = json.load(handle)
    try:
        counts = rename(netlist)
    except ValueError as error:
        print(f"legalise_order: {args.netlist}: {error}", file=sys.stderr)
        return 1
    with open(args.netlist, "w") as handle:
        json.dump(netlist, handle)
    print("legalise_order: " + ", ".join(f"{n} cells {p}*" for p, n in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
