import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def run_check(script):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), "--check"],
                          capture_output=True, text=True)


def test_fft_tables_match_the_model():
    result = run_check("fft_tables.py")
    assert result.returncode == 0, result.stdout + result.stderr


def test_sinr_thresholds_match_the_model():
    result = run_check("combiner_tables.py")
    assert result.returncode == 0, result.stdout + result.stderr
