import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
FORMAL = ROOT / "tests" / "formal"
CHECK = "tfu_async_fifo_reset.sby"
WORK = ROOT / "build" / "formal"
PREFIX = WORK / "fifo_reset"
FIFO = ROOT / "rtl" / "top" / "tfu_async_fifo.sv"
MUTANT = WORK / "tfu_async_fifo_mutant.sv"

# Run side by side on one thread each, beside a layout run, the four set-ups
# were proven in 27 to 41 min, cmd the longest at 2,443 s (run fifo_reset3).
# A run still going after 5,400 s is undecided and fails.
TIMEOUT_SECONDS = 5400

# cmd and resp start from power-up values with a first reset of the
# minimum length; the _long tasks hold the first reset for 7 hclk edges, so
# only resets in mid-traffic remain.
TASKS = ["cmd", "resp", "cmd_long", "resp_long"]

PROPERTIES = {"read_side_gray_step", "write_side_gray_step", "pop_takes_unread_word", "pop_in_order",
              "push_keeps_unread_word"}


def run_check(task):
    """Run one task; a missing tool or a time-out raises and fails the test."""
    WORK.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(["sby", "-f", "--prefix", str(PREFIX), CHECK, task], cwd=FORMAL,
                            capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    print(result.stdout)
    print(result.stderr)
    return result


@pytest.mark.parametrize("task", TASKS)
def test_fifo_reset_proven(task):
    result = run_check(task)
    assert "engine_0 (abc pdr) returned PASS" in result.stdout
    assert "DONE (PASS, rc=0)" in result.stdout
    assert result.returncode == 0
    assert (WORK / f"fifo_reset_{task}" / "status").read_text().split()[0] == "PASS"


# BAD INPUT
# A FIFO whose read side ends its drain without waiting to see the write
# pointer cleared. A bounded run of the same check, 100 steps on abc bmc3,
# must find a counterexample on it.
def test_mutant_fifo_fails():
    subprocess.run([sys.executable, str(FORMAL / "tfu_async_fifo_mutant.py"), str(FIFO), str(MUTANT)],
                   check=True, timeout=60)
    result = run_check("mutant")
    assert "DONE (FAIL, rc=2)" in result.stdout
    assert result.returncode == 2
    assert (WORK / "fifo_reset_mutant" / "status").read_text().split()[0] == "FAIL"
    assert list((WORK / "fifo_reset_mutant" / "engine_0").glob("trace*.vcd")), "no counterexample trace"
    failed = {line.split("failed assertion tfu_async_fifo_reset.")[1].split()[0]
              for line in result.stdout.splitlines() if "failed assertion tfu_async_fifo_reset." in line}
    assert failed and failed <= PROPERTIES, failed
