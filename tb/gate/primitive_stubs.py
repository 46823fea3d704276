#!/usr/bin/env python3
"""Blackbox definitions of the ECP5 primitives that the design instantiates but does not define."""

import re
import subprocess
import sys
from pathlib import Path


def library_paths():
    # DP16KD is declared in the simulation library, as a blackbox, and IFS1P3DX in neither library
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    return [Path(share) / "ecp5" / "cells_bb.v", Path(share) / "ecp5" / "cells_sim.v",
            Path(__file__).resolve().parents[2] / "flow" / "ecp5_io_bb.v"]


def defined_modules(sources):
    names = set()
    for path in sources:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def library_modules(text):
    """{name: text} of every module in the cell library, attributes included."""
    modules = {}
    for match in re.finditer(r"((?:\(\*[^)]*\*\)\s*)*)module\s+(\w+)\b.*?endmodule", text, re.S):
        modules[match.group(2)] = match.group(0)
    return modules


def main():
    output, sources = Path(sys.argv[1]), sys.argv[2:]
    library = {}
    for path in library_paths():
        library.update(library_modules(path.read_text()))
    used = set()
    for path in sources:
        used.update(re.findall(r"^\s*([A-Z][A-Z0-9_]+)\s*(?:#\s*\(|\w+\s*\()", Path(path).read_text(), re.M))
    wanted = sorted((used & set(library)) - defined_modules(sources))
    output.write_text("\n\n".join(library[name] for name in wanted) + "\n")
    print(" ".join(wanted))


if __name__ == "__main__":
    main()
