import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
FORMAL = ROOT / "tests" / "formal"
CHECK = "tfu_async_fifo_reset.sby"
WORK = ROOT / "build" / "formal"
PREFIX = WORK / "fifo_reset"

# On one thread beside a layout run, three tasks ended in 13 to 15 min and
# cmd in 57 min (run fifo_reset2). A run still going after 7,200 s is
# undecided and fails.
TIMEOUT_SECONDS = 7200

# cmd and resp start from power-up values with a first reset of the
# minimum length; the _long tasks hold the first reset for 7 hclk edges, so
# only resets in mid-traffic remain.
TASKS = ["cmd", "resp", "cmd_long", "resp_long"]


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
    assert "successful proof by PDR" in result.stdout or "engine_0 (abc pdr) returned pass" in result.stdout
    assert "DONE (PASS, rc=0)" in result.stdout
    assert result.returncode == 0
    assert (WORK / f"fifo_reset_{task}" / "status").read_text().split()[0] == "PASS"
