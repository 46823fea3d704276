"""Routed crossing check and strobe delays on seeds that flow/pnr.sh ended at its limit."""
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def run(script, *args):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *map(str, args)],
                          capture_output=True, text=True)


def seed(root, name, timed_out):
    folder = root / "ship" / name
    folder.mkdir(parents=True)
    (folder / "nextpnr.log").write_text("Info: Routing..\n")
    (folder / "exit_status").write_text("124\n" if timed_out else "0\n")
    if timed_out:
        (folder / "timed_out").write_text("3h\n")
    return folder


def test_timed_out_seed_is_listed_and_counts_neither_way(tmp_path):
    seed(tmp_path, "seed1", timed_out=True)
    crossings = run("crossings.py", tmp_path)
    assert "not routed: ended by the flow after 3h" in crossings.stdout
    assert "\n0 passed," in crossings.stdout
    assert crossings.returncode == 1          # nothing was checked
    delays = run("strobe_delay.py", tmp_path)
    assert "not routed, ended by the flow after 3h" in delays.stdout
    assert "no routed run" in delays.stdout
    assert delays.returncode == 1


def test_seed_without_its_routed_design_fails(tmp_path):
    seed(tmp_path, "seed1", timed_out=True)
    seed(tmp_path, "seed2", timed_out=False)
    crossings = run("crossings.py", tmp_path)
    assert "routed.json is missing" in crossings.stdout
    assert crossings.returncode == 1
    delays = run("strobe_delay.py", tmp_path)
    assert "seed2: no report.json" in delays.stdout
    assert delays.returncode == 1
