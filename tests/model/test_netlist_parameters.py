import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import run_tb  # noqa: E402

DESIGN = """module probe(input logic clk, input logic a, output logic q);
  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18)%s) ram (.CLKA(clk), .CLKB(clk), .ADA0(a), .DOA0(q));
endmodule
"""


def netlist(tmp_path, extra):
    design = tmp_path / "probe.sv"
    design.write_text(DESIGN % extra)
    stubs = tmp_path / "stubs.v"
    subprocess.run([sys.executable, str(ROOT / "tb" / "gate" / "primitive_stubs.py"), str(stubs), str(design)],
                   check=True, stdout=subprocess.DEVNULL)
    out = tmp_path / "probe.v"
    ok = run_tb.yosys("read_slang %s %s --top probe; %s; write_verilog -noattr %s"
                      % (stubs, design, run_tb.model_parameters(), out), tmp_path / "yosys.log")
    return ok, out


def test_library_defaults_are_dropped(tmp_path):
    ok, out = netlist(tmp_path, "")
    assert ok
    text = out.read_text()
    assert ".CLKAMUX(" in text and ".DATA_WIDTH_A(" in text
    assert ".CEAMUX(" not in text and ".WID(" not in text and ".INIT_DATA(" not in text


def test_changed_parameter_is_refused(tmp_path):
    ok, _ = netlist(tmp_path, ', .CEAMUX("INV")')
    assert not ok
    assert "Assertion failed" in (tmp_path / "yosys.log").read_text()


def test_model_declares_its_parameters():
    names = run_tb.declared_parameters((ROOT / "sim" / "ecp5" / "dp16kd.sv").read_text(), "DP16KD")
    assert {"DATA_WIDTH_A", "REGMODE_B", "INITVAL_3F", "GSR"} <= set(names)
    with pytest.raises(SystemExit):
        run_tb.declared_parameters("module other; endmodule", "DP16KD")
