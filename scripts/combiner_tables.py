#!/usr/bin/env python3
import argparse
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
    text = "\n".join(lines)

    parser = argparse.ArgumentParser(description="Write or check rtl/combiner_sinr_rom.sv.")
    parser.add_argument("--check", action="store_true", help="fail if the file differs from the model")
    if parser.parse_args().check:
        if not out.exists() or out.read_text() != text:
            print("%s is out of date; run scripts/combiner_tables.py" % out.relative_to(ROOT))
            return 1
        print("%s matches the model" % out.relative_to(ROOT))
        return 0
    out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
