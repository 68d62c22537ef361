# The pick-two arbiter's mutant proof (scripts/prove_pick_two.py): the surviving mutant proves equivalent, and a
# term whose loss changes grant1 (term 2 of two_before[3]: the third request in order is granted as second when the
# first two are present) makes the proof fail. Needs sby and yices on PATH; without them both tests fail.
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def prove(tmp_path, term_i, term_j):
    return subprocess.run([sys.executable, "scripts/prove_pick_two.py", "--term", str(term_i), str(term_j),
                           "--out", str(tmp_path / "proof")], cwd=ROOT, capture_output=True, text=True, timeout=900)


def test_surviving_mutant_is_equivalent(tmp_path):
    result = prove(tmp_path, 15, 2)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "prove_pick_two: PASS" in result.stdout


def test_changed_term_fails(tmp_path):
    result = prove(tmp_path, 3, 2)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "sby ended FAIL" in result.stderr


def test_missing_term_is_refused(tmp_path):
    result = prove(tmp_path, 3, 3)
    assert result.returncode == 2
    assert "does not exist" in result.stderr
