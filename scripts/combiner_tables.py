#!/usr/bin/env python3
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from cambric.combiner import SINR_THRESHOLDS  # noqa: E402


def main():
    lines = ["// SINR code thresholds, written by scripts/combiner_tables.py.",
             "package combiner_sinr_rom;",
             "",
             "  // smallest SINR in units of 2^-18 that gives code k, k = 1..255",
             "  function automatic logic [35:0] threshold(input logic [7:0] k);",
             "    unique case (k)"]
    for k, tau in enumerate(SINR_THRESHOLDS, start=1):
        lines.append(f"      8'd{k}: return 36'd{int(tau)};")
    lines += ["      default: return 36'd0;",
              "    endcase",
              "  endfunction",
              "",
              "endpackage",
              ""]
    out = ROOT / "rtl" / "combiner_sinr_rom.sv"
    out.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
