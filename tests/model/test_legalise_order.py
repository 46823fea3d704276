"""flow/legalise_order.py: capture and history cells renamed to sort last, nothing else."""
import importlib.util
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "flow", "legalise_order.py")

spec = importlib.util.spec_from_file_location("legalise_order", SCRIPT)
legalise_order = importlib.util.module_from_spec(spec)
spec.loader.exec_module(legalise_order)


def netlist(*names):
    cells = {name: {"type": "TRELLIS_FF", "attributes": {"src": f"rtl/x.sv:{i}"}}
             for i, name in enumerate(names)}
    return {"modules": {"cambric_top": {"cells": cells, "netnames": {}}}}


def run(tmp_path, data):
    path = tmp_path / "cambric.json"
    path.write_text(json.dumps(data))
    result = subprocess.run([sys.executable, SCRIPT, str(path)], capture_output=True, text=True)
    return result, json.loads(path.read_text())


def test_capture_and_history_sort_last(tmp_path):
    names = ["u_datapath.a", "g_adc[0].u_capture.reset", "g_history[3].u_history.level_hit",
             "$abc$1$lut", "u_reset_ctrl.b", "zz_top"]
    result, out = run(tmp_path, netlist(*names))
    assert result.returncode == 0, result.stderr
    cells = out["modules"]["cambric_top"]["cells"]
    assert "~g_adc[0].u_capture.reset" in cells and "~g_history[3].u_history.level_hit" in cells
    assert "u_datapath.a" in cells and "$abc$1$lut" in cells and "zz_top" in cells
    assert sorted(cells)[-2:] == ["~g_adc[0].u_capture.reset", "~g_history[3].u_history.level_hit"]
    assert cells["~g_adc[0].u_capture.reset"]["attributes"]["src"] == "rtl/x.sv:1"


def test_fails_when_a_prefix_matches_nothing(tmp_path):
    result, out = run(tmp_path, netlist("u_datapath.a", "g_adc[0].u_capture.reset"))
    assert result.returncode == 1
    assert "g_history[" in result.stderr
    assert "g_adc[0].u_capture.reset" in out["modules"]["cambric_top"]["cells"]


def test_fails_when_a_new_name_is_taken(tmp_path):
    result, _ = run(tmp_path, netlist("g_adc[0].x", "~g_adc[0].x", "g_history[0].y"))
    assert result.returncode == 1
    assert "taken twice" in result.stderr
