import importlib.util
import json
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

spec = importlib.util.spec_from_file_location("strobe_delay", os.path.join(ROOT, "scripts", "strobe_delay.py"))
strobe_delay = importlib.util.module_from_spec(spec)
spec.loader.exec_module(strobe_delay)


def net(driver, delays, name=None):
    return {"net": name or driver + "_net", "driver": driver, "port": "Q", "event": "posedge dp_clk",
            "endpoints": [{"cell": f"load{i}", "port": "M", "event": "posedge dp_clk", "delay": [d * 0.9, d]}
                          for i, d in enumerate(delays)]}


def good_nets():
    return [net(prefix + "TRELLIS_FF_Q", [1.0 + i * 0.1]) for i, (_, prefix) in enumerate(strobe_delay.STAGES)]


def write_run(tmp_path, nets, image="ship", seed=1):
    run = tmp_path / image / f"seed{seed}"
    run.mkdir(parents=True)
    (run / "report.json").write_text(json.dumps({"detailed_net_timings": nets}))
    return run


def run_script(root, monkeypatch, capsys):
    monkeypatch.setattr(sys, "argv", ["strobe_delay.py", str(root)])
    status = strobe_delay.main()
    return status, capsys.readouterr().out


# RESULTS

def test_every_stage_reported(tmp_path, monkeypatch, capsys):
    write_run(tmp_path, good_nets())
    status, out = run_script(tmp_path, monkeypatch, capsys)
    assert status == 0
    assert "capture copies to their synchronizers" in out
    assert "1.600 ns  link copy to the link strobe flop" in out


def test_fabric_load_on_pin_fails(tmp_path, monkeypatch, capsys):
    nets = good_nets() + [net("frame_strobe$tr_io", [3.1, 4.9], name=strobe_delay.PIN_NET)]
    write_run(tmp_path, nets)
    status, out = run_script(tmp_path, monkeypatch, capsys)
    assert status == 1
    assert "I/O register is not packed" in out


def test_missing_stage_fails(tmp_path, monkeypatch, capsys):
    nets = [n for n in good_nets() if not n["driver"].startswith("u_strobe_input.capture_middle_")]
    write_run(tmp_path, nets)
    status, out = run_script(tmp_path, monkeypatch, capsys)
    assert status == 1
    assert "no routed net from u_strobe_input.capture_middle_" in out


def test_one_bad_seed_fails_the_run(tmp_path, monkeypatch, capsys):
    write_run(tmp_path, good_nets(), seed=1)
    write_run(tmp_path, [], seed=2)
    status, out = run_script(tmp_path, monkeypatch, capsys)
    assert status == 1
    assert "no detailed net timing" in out


def test_missing_report_and_empty_root_fail(tmp_path, monkeypatch, capsys):
    status, _ = run_script(tmp_path, monkeypatch, capsys)
    assert status == 1
    (tmp_path / "ship" / "seed3").mkdir(parents=True)
    status, out = run_script(tmp_path, monkeypatch, capsys)
    assert status == 1
    assert "no report.json" in out
