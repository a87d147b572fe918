import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
FORMAL = ROOT / "tests" / "formal" / "mutant_equiv"
WORK = ROOT / "build" / "mutant_equiv"

# The front survivor, the longest task, has taken 4 to 15 min on one thread
# of a loaded machine. A run still going after 40 min is undecided and fails.
TIMEOUT_SECONDS = 2400

# check, task, mutation, expected status, the one assertion a reach task fails
CASES = [
    ("bank", "survivor", "bank_held_one", "PASS", None),
    ("bank", "reach", "bank_held_one", "FAIL", "previous_lines_stay_equal"),
    ("bank", "bad", "bank_held_zero", "FAIL", None),
    ("front", "survivor", "front_reset_one", "PASS", None),
    ("front", "reach", "front_reset_one", "FAIL", "count_ge16_stays_equal"),
    ("front", "bad", "front_load_inverted", "FAIL", None),
]

CHECKS = {
    "bank": ("tfu_bank_lookup_equiv.sby", "tfu_bank_lookup_equiv"),
    "front": ("tfu_front_equiv.sby", "tfu_front_equiv"),
}


# HELPERS
def write_mutant(mutation):
    """Write the mutant copy where the .sby file expects it."""
    subprocess.run([sys.executable, str(FORMAL / "make_mutant.py"), mutation, "--out", str(WORK / mutation)],
                   check=True, timeout=60)


def run_task(check, task):
    """Run one task; a missing tool or a time-out raises and fails the test."""
    sby_file, _ = CHECKS[check]
    result = subprocess.run(["sby", "-f", "--prefix", str(WORK / check), sby_file, task], cwd=FORMAL,
                            capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    print(result.stdout)
    print(result.stderr)
    return result


def failed_assertions(stdout, top):
    marker = f"failed assertion {top}."
    names = set()
    for line in stdout.splitlines():
        if marker in line:
            names.add(line.split(marker)[1].split()[0])
    return names


# CHECKS
@pytest.mark.parametrize("check, task, mutation, expected, reach_assertion", CASES,
                         ids=[f"{case[0]}-{case[1]}" for case in CASES])
def test_mutant_equivalence(check, task, mutation, expected, reach_assertion):
    _, top = CHECKS[check]
    write_mutant(mutation)
    result = run_task(check, task)
    status = (WORK / f"{check}_{task}" / "status").read_text().split()[0]

    if expected == "PASS":
        assert "engine_0 (abc pdr) returned PASS" in result.stdout
        assert "DONE (PASS, rc=0)" in result.stdout
        assert result.returncode == 0
        assert status == "PASS"
    else:
        assert "DONE (FAIL, rc=2)" in result.stdout
        assert result.returncode == 2
        assert status == "FAIL"
        traces = list((WORK / f"{check}_{task}" / "engine_0").glob("trace*.vcd"))
        assert traces, "no counterexample trace"

        failed = failed_assertions(result.stdout, top)
        if task == "reach":
            # The outputs still agree: only the reach assertion fails.
            assert failed == {reach_assertion}
        else:
            assert failed, "no failed assertion named"
            assert all(name.startswith("same_") for name in failed)
