import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
FORMAL = ROOT / "tests" / "formal"
PROOF = "tfu_regs_desc_hold.sby"
WORK = ROOT / "build" / "formal"
PREFIX = WORK / "desc_hold"
RTL = ROOT / "rtl" / "top" / "tfu_regs.sv"
BROKEN = WORK / "broken" / "tfu_regs.sv"

# Each run ends in about 1 s. A run still going after 60 s is undecided and fails.
TIMEOUT_SECONDS = 60

# The broken copy pops a command while an action is pending, so a staging
# write can land in the cycle before the descriptor SRAM write.
POP_GUARDED = "assign cmd_pop = cmd_valid && hrst_n && !command_valid && !action_pending;"
POP_UNGUARDED = "assign cmd_pop = cmd_valid && hrst_n && !command_valid;"


# HELPERS
def run_proof(task):
    """Run one task of the proof; a missing tool or a time-out raises and fails the test."""
    result = subprocess.run(["sby", "-f", "--prefix", str(PREFIX), PROOF, task], cwd=FORMAL,
                            capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    print(result.stdout)
    print(result.stderr)
    return result


def status(task):
    return (WORK / f"desc_hold_{task}" / "status").read_text().split()


def write_broken_copy():
    text = RTL.read_text()
    assert text.count(POP_GUARDED) == 1, f"the pop guard of {RTL.name} is no longer written as expected"
    BROKEN.parent.mkdir(parents=True, exist_ok=True)
    BROKEN.write_text(text.replace(POP_GUARDED, POP_UNGUARDED))


# PROOF
def test_desc_data_held_proven():
    result = run_proof("proof")
    assert result.returncode == 0
    assert "returned pass for basecase" in result.stdout
    assert "returned pass for induction" in result.stdout
    assert "successful proof by k-induction." in result.stdout
    assert "DONE (PASS, rc=0)" in result.stdout
    assert status("proof")[0] == "PASS"


# BAD INPUT
def test_broken_copy_fails():
    write_broken_copy()
    result = run_proof("broken")
    assert result.returncode == 2
    assert "returned FAIL for basecase" in result.stdout
    assert "failed assertion tfu_regs_desc_hold.desc_data_held" in result.stdout
    assert "DONE (FAIL, rc=2)" in result.stdout
    assert status("broken")[0] == "FAIL"

    traces = list((WORK / "desc_hold_broken" / "engine_0").glob("trace*.vcd"))
    assert traces, "no counterexample trace"
