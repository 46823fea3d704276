import importlib.util
import json
import os
import shutil
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "pnr_runs")

spec = importlib.util.spec_from_file_location("pnr_summary", os.path.join(ROOT, "scripts", "pnr_summary.py"))
pnr_summary = importlib.util.module_from_spec(spec)
spec.loader.exec_module(pnr_summary)


def run_summary(root, monkeypatch, capsys, *options):
    monkeypatch.setattr(sys, "argv", ["pnr_summary.py", str(root), *(options or ("--seeds", "1"))])
    status = pnr_summary.main()
    return status, capsys.readouterr().out


def copy_case(name, tmp_path):
    root = tmp_path / name
    shutil.copytree(os.path.join(CASES, name), root)
    return root, root / "tiny" / "seed1"


def edit_log(run, old, new, count=1):
    log = (run / "nextpnr.log").read_text()
    assert old in log
    (run / "nextpnr.log").write_text(log.replace(old, new, count))


# STORED EXCERPTS

def test_clean_run_passes(monkeypatch, capsys):
    status, out = run_summary(os.path.join(CASES, "clean"), monkeypatch, capsys)
    assert status == 0
    assert "hold no violation" in out
    assert "hold: 0 violations after routing" in out
    assert "1 passed, 0 failed" in out


def test_hold_on_one_clock_fails_with_worst_slack(monkeypatch, capsys):
    status, out = run_summary(os.path.join(CASES, "hold_clock"), monkeypatch, capsys)
    assert status == 1
    assert "hold 2 listed, worst -0.65 ns  FAIL" in out
    assert "hold core_clk -> core_clk: slack -0.15 ns" in out


def test_hold_warning_fails_although_nextpnr_exits_zero(monkeypatch, capsys):
    status, out = run_summary(os.path.join(CASES, "hold_path_warning"), monkeypatch, capsys)
    assert status == 1
    assert "(nextpnr exit 0)" in out
    assert "hold clk_late -> clk$TRELLIS_IO_IN: slack -4.36 ns" in out
    clock_rows = [line for line in out.splitlines() if line.strip().startswith("clk_late ")]
    assert clock_rows and "hold no violation" in clock_rows[0]


def test_routing_effort_is_reported(monkeypatch, capsys):
    status, out = run_summary(os.path.join(CASES, "clean"), monkeypatch, capsys)
    assert "routing: 52 iterations in 0 s (0.19 ms per iteration)" in out


def test_violations_are_grouped_by_capture_clock():
    run = os.path.join(CASES, "hold_path_warning", "tiny", "seed1")
    status, clocks, hold, total, util, progress = pnr_summary.summarize(run)
    assert total == 1
    assert hold == {"clk$TRELLIS_IO_IN": [("clk_late", -4.36)]}


def test_more_than_ten_violations(tmp_path, monkeypatch, capsys):
    root, run = copy_case("hold_clock", tmp_path)
    log = (run / "nextpnr.log").read_text()
    first = log.index("ERROR: Hold/min")
    second = log.index("ERROR: Hold/min", first + 1)
    block = log[first:second]
    log = log.replace("Info: 2 Hold/min", "Info: 14 Hold/min").replace(block, block * 9, 1)
    (run / "nextpnr.log").write_text(log)
    status, out = run_summary(root, monkeypatch, capsys)
    assert status == 1
    assert "hold 10 listed, worst -0.65 ns" in out
    assert "hold: 14 violations, nextpnr lists the 10 worst" in out


# BAD INPUTS

@pytest.mark.parametrize("old, new, message", [
    ("Info: Routing complete.\n", "", "no 'Routing complete.'"),
    ("Info: Critical path report for clock", "Info: Path for clock", "no post-route critical path report"),
])
def test_hold_analysis_not_shown_fails(tmp_path, monkeypatch, capsys, old, new, message):
    root, run = copy_case("clean", tmp_path)
    edit_log(run, old, new)
    status, out = run_summary(root, monkeypatch, capsys)
    assert status == 1
    assert message in out
    assert "summary error" in out


def test_missing_router_table_fails(tmp_path, monkeypatch, capsys):
    root, run = copy_case("clean", tmp_path)
    edit_log(run, "Info:         52 |        0         52 |    0    52 |         0|       0.01       0.01|\n", "")
    status, out = run_summary(root, monkeypatch, capsys)
    assert status == 1
    assert "no router progress row in nextpnr.log" in out


def test_count_above_listed_paths_fails(tmp_path, monkeypatch, capsys):
    root, run = copy_case("hold_clock", tmp_path)
    edit_log(run, "Info: 2 Hold/min", "Info: 3 Hold/min")
    status, out = run_summary(root, monkeypatch, capsys)
    assert status == 1
    assert "hold report lists 2 of 3 paths, then: Info: Max frequency" in out


def test_path_without_hold_segment_fails(tmp_path, monkeypatch, capsys):
    root, run = copy_case("hold_clock", tmp_path)
    edit_log(run, "Info:       hold -0.23 -0.65", "Info:      setup -0.23 -0.65")
    status, out = run_summary(root, monkeypatch, capsys)
    assert status == 1
    assert "has no hold segment" in out


def test_unknown_line_in_hold_path_fails(tmp_path, monkeypatch, capsys):
    root, run = copy_case("hold_clock", tmp_path)
    edit_log(run, "Info: 0.10 ns logic, -0.75 ns routing", "Info: path truncated")
    status, out = run_summary(root, monkeypatch, capsys)
    assert status == 1
    assert "unparsed hold line: Info: path truncated" in out


def test_violation_without_count_fails(tmp_path, monkeypatch, capsys):
    root, run = copy_case("hold_clock", tmp_path)
    edit_log(run, "Info: 2 Hold/min time violations (showing 10 worst paths):\n", "")
    status, out = run_summary(root, monkeypatch, capsys)
    assert status == 1
    assert "unparsed hold line: ERROR: Hold/min time violation for clock 'posedge core_clk':" in out


def test_setup_miss_fails(tmp_path, monkeypatch, capsys):
    root, run = copy_case("clean", tmp_path)
    report = json.loads((run / "report.json").read_text())
    report["fmax"]["$glbnet$clk$TRELLIS_IO_IN"]["achieved"] = 99.5
    (run / "report.json").write_text(json.dumps(report))
    status, out = run_summary(root, monkeypatch, capsys)
    assert status == 1
    assert "FAIL  hold no violation" in out


def test_nonzero_exit_status_fails(tmp_path, monkeypatch, capsys):
    root, run = copy_case("clean", tmp_path)
    (run / "exit_status").write_text("1\n")
    status, out = run_summary(root, monkeypatch, capsys)
    assert status == 1
    assert "NOT MET (nextpnr exit 1)" in out


@pytest.mark.parametrize("name", ["report.json", "nextpnr.log", "exit_status"])
def test_missing_file_fails(tmp_path, monkeypatch, capsys, name):
    root, run = copy_case("clean", tmp_path)
    (run / name).unlink()
    status, out = run_summary(root, monkeypatch, capsys)
    assert status == 1
    assert f"{name} is missing" in out


def test_no_runs_fails(tmp_path, monkeypatch, capsys):
    status, out = run_summary(tmp_path, monkeypatch, capsys)
    assert status == 1
    assert "no runs under" in out


# NEXTPNR VERSION

def test_missing_version_fails(tmp_path, monkeypatch, capsys):
    root, run = copy_case("clean", tmp_path)
    (run / "version").unlink()
    status, out = run_summary(root, monkeypatch, capsys)
    assert status == 1
    assert "version is missing" in out


def test_other_version_fails(tmp_path, monkeypatch, capsys):
    root, run = copy_case("clean", tmp_path)
    (run / "version").write_text('"nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.12)\n')
    status, out = run_summary(root, monkeypatch, capsys)
    assert status == 1
    assert "nextpnr version is not 0.11.1" in out


# COMMITTED SEED AND ONE OTHER

def four_seeds(tmp_path, failing):
    root = tmp_path / "four"
    for seed in range(1, 5):
        run = root / "tiny" / f"seed{seed}"
        shutil.copytree(os.path.join(CASES, "clean", "tiny", "seed1"), run)
        if seed in failing:
            (run / "exit_status").write_text("1\n")
    return root


def test_committed_seed_and_one_other_pass(tmp_path, monkeypatch, capsys):
    status, out = run_summary(four_seeds(tmp_path, {2, 3}), monkeypatch, capsys, "--seeds", "4")
    assert status == 0
    assert "tiny: PASS (committed seed 1 met; seeds met: 1 4; 4 of 4 seeds reported)" in out


def test_committed_seed_missing_fails(tmp_path, monkeypatch, capsys):
    status, out = run_summary(four_seeds(tmp_path, {1}), monkeypatch, capsys, "--seeds", "4")
    assert status == 1
    assert "tiny: FAIL (committed seed 1 not met" in out


def test_committed_seed_alone_fails(tmp_path, monkeypatch, capsys):
    status, out = run_summary(four_seeds(tmp_path, {2, 3, 4}), monkeypatch, capsys, "--seeds", "4")
    assert status == 1
    assert "tiny: FAIL (committed seed 1 met; seeds met: 1;" in out


def test_other_committed_seed(tmp_path, monkeypatch, capsys):
    root = four_seeds(tmp_path, {1, 2})
    status, out = run_summary(root, monkeypatch, capsys, "--seeds", "4", "--committed-seed", "3")
    assert status == 0
    assert "tiny: PASS (committed seed 3 met" in out


def test_missing_seed_fails(tmp_path, monkeypatch, capsys):
    root = four_seeds(tmp_path, set())
    shutil.rmtree(root / "tiny" / "seed4")
    status, out = run_summary(root, monkeypatch, capsys, "--seeds", "4")
    assert status == 1
    assert "3 of 4 seeds reported" in out


def test_seed_without_figures_is_not_reported(tmp_path, monkeypatch, capsys):
    # A seed still running (or stopped from outside) has a log but no exit status
    root = four_seeds(tmp_path, {3})
    (root / "tiny" / "seed2" / "exit_status").unlink()
    status, out = run_summary(root, monkeypatch, capsys, "--seeds", "4")
    assert status == 1
    assert "tiny: FAIL (committed seed 1 met; seeds met: 1 4; 3 of 4 seeds reported)" in out


# SEEDS ENDED BY THE FLOW

def test_seed_ended_by_the_flow_fails(tmp_path, monkeypatch, capsys):
    root, run = copy_case("clean", tmp_path)
    for name in ("report.json", "nextpnr.log"):
        (run / name).unlink()
    (run / "exit_status").write_text("124\n")
    (run / "timed_out").write_text("4h\n")
    status, out = run_summary(root, monkeypatch, capsys)
    assert status == 1
    assert "ended by the flow after its limit of 4h, not routed" in out


def test_seed_ended_by_the_flow_reports_its_routing(tmp_path, monkeypatch, capsys):
    root, run = copy_case("clean", tmp_path)
    (run / "report.json").unlink()
    (run / "exit_status").write_text("124\n")
    (run / "timed_out").write_text("3h\n")
    edit_log(run, "Info:         52 |        0         52 |    0    52 |         0|       0.01       0.01|\n",
             "Info:     818000 |   288963     517550 |  550   450 |       176|      26.92    9586.40|\n")
    status, out = run_summary(root, monkeypatch, capsys)
    assert status == 1
    assert "not routed; routing reached 818,000 iterations in 9,586 s (11.72 ms per iteration), " \
           "176 arcs left" in out


def test_committed_seed_ended_by_the_flow_fails_the_image(tmp_path, monkeypatch, capsys):
    root = four_seeds(tmp_path, set())
    (root / "tiny" / "seed1" / "timed_out").write_text("2h\n")
    status, out = run_summary(root, monkeypatch, capsys, "--seeds", "4")
    assert status == 1
    assert "tiny: FAIL (committed seed 1 not met; seeds met: 2 3 4; 4 of 4 seeds reported)" in out
