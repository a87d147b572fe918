import os
import pathlib
import re
import signal
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
FORMAL = ROOT / "tests" / "formal"
CHECK = "tfu_fifo_port_check.sby"
TOP = "tfu_fifo_port_check"
WORK = ROOT / "build" / "fifo_port"
PREFIX = WORK / "port"
SLAVE = ROOT / "rtl" / "top" / "tfu_ahb_slave.sv"
MUTANT = WORK / "tfu_ahb_slave_mutant.sv"
LATE = WORK / "tfu_ahb_slave_late.sv"

# In run fifo_port3 the bounded runs of 120 steps took 14 to 43 s, and the
# proofs 28 to 90 s, on a machine loaded by a layout run. A run still going
# after its limit is undecided and fails.
TRACE_SECONDS = 600
PROOF_SECONDS = 600

# Each of these must be proven by k-induction on smtbmc with Yices, its
# base case and its induction step both passing, with the lemmas of the
# check. A bounded run of the same set-up goes first, since a
# counterexample ends the test sooner than the proof.
PROOFS = ["powerup", "fabric_strict", "core_strict", "fabric_slow_strict", "core_slow_strict"]

# Instances that the probe copies from tfu_top. Ports that it leaves open are
# not compared.
COPIED = ["u_core_rst_core", "u_core_rst_fabric", "u_fabric_rst_fabric", "u_fabric_rst_core",
          "u_ahb_slave", "u_cmd_fifo", "u_resp_fifo", "u_regs"]


# HELPERS
def run_task(task, timeout):
    """Run one task; a missing tool or a time-out raises and fails the test."""
    WORK.mkdir(parents=True, exist_ok=True)
    # sby runs its engines as child processes, so a time-out ends the whole
    # process group, not sby alone.
    process = subprocess.Popen(["sby", "-f", "--prefix", str(PREFIX), CHECK, task], cwd=FORMAL,
                               stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                               start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.communicate()
        raise
    print(stdout)
    print(stderr)
    return subprocess.CompletedProcess(process.args, process.returncode, stdout, stderr)


def status(task):
    return (WORK / f"port_{task}" / "status").read_text().split()[0]


def failed_assertions(stdout):
    marker = f"failed assertion {TOP}."
    return {line.split(marker)[1].split()[0] for line in stdout.splitlines() if marker in line}


def lemmas():
    """Names of the lemmas of the check."""
    text = (FORMAL / f"{TOP}.sv").read_text()
    return set(re.findall(r"\b(lemma_\w+):\s*assert", text))


def assert_failed(task, result, assertions):
    assert "DONE (FAIL, rc=2)" in result.stdout
    assert result.returncode == 2
    assert status(task) == "FAIL"
    assert list((WORK / f"port_{task}" / "engine_0").glob("trace*.vcd")), "no counterexample trace"
    failed = failed_assertions(result.stdout)
    assert failed and failed <= assertions, failed


def connections(path):
    """Port connections of each instance, and the continuous assignments, of one file."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    instances = {}
    for match in re.finditer(r"\b(tfu_\w+)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(((?:[^;])*?)\);", text):
        module, parameters, name, body = match.groups()
        ports = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        instances[name] = (module, re.sub(r"\s+", "", parameters or ""), ports)
    assigns = {" ".join(line.split()) for line in re.findall(r"assign\s+\w+_side_rst_n\s*=[^;]*;", text)}
    return instances, assigns


# WIRING
def test_probe_matches_top():
    top, top_assigns = connections(ROOT / "rtl" / "top" / "tfu_top.sv")
    probe, probe_assigns = connections(FORMAL / "tfu_fifo_port_probe.sv")
    assert probe_assigns == top_assigns and len(top_assigns) == 2
    for name in COPIED:
        module, parameters, ports = probe[name]
        top_module, top_parameters, top_ports = top[name]
        assert module == top_module
        assert parameters == top_parameters
        connected = {port: net for port, net in ports.items() if net}
        assert connected == {port: top_ports[port] for port in connected}, name
        assert set(ports) == set(top_ports), name


# PROOFS
@pytest.mark.parametrize("task", PROOFS)
def test_port_proven(task):
    trace = run_task(f"{task}_trace", TRACE_SECONDS)
    assert "DONE (FAIL" not in trace.stdout, f"counterexample in {task}_trace: {sorted(failed_assertions(trace.stdout))}"
    assert "DONE (PASS, rc=0)" in trace.stdout

    proof = run_task(task, PROOF_SECONDS)
    assert "engine_0 (smtbmc yices) returned pass for basecase" in proof.stdout
    assert "engine_0 (smtbmc yices) returned pass for induction" in proof.stdout
    assert "DONE (PASS, rc=0)" in proof.stdout
    assert proof.returncode == 0
    assert status(task) == "PASS"


# BAD INPUTS
def test_mutant_slave_fails():
    subprocess.run([sys.executable, str(FORMAL / "tfu_fifo_port_mutant.py"), str(SLAVE), str(MUTANT)],
                   check=True, timeout=60)
    result = run_task("mutant", TRACE_SECONDS)
    assert_failed("mutant", result, {"okay_answered_by_core", "read_data_from_core"})


# The proof with its lemmas on the same faulty slave: its base case finds
# the counterexample, so the proof fails.
def test_mutant_slave_fails_proof():
    subprocess.run([sys.executable, str(FORMAL / "tfu_fifo_port_mutant.py"), str(SLAVE), str(MUTANT)],
                   check=True, timeout=60)
    result = run_task("mutant_proof", PROOF_SECONDS)
    assert "engine_0 (smtbmc yices) returned FAIL for basecase" in result.stdout
    assert_failed("mutant_proof", result, {"okay_answered_by_core", "read_data_from_core"} | lemmas())


# A slave whose reset is released two hclk edges after the port takes no
# transfer in the first cycle after hresetn rises and ends it OKAY without
# crossing.
def test_late_reset_slave_fails():
    subprocess.run([sys.executable, str(FORMAL / "tfu_fifo_port_mutant.py"), str(SLAVE), str(LATE),
                    "--mutation", "late_reset"], check=True, timeout=60)
    result = run_task("late_reset", TRACE_SECONDS)
    assert_failed("late_reset", result, {"okay_answered_by_core", "read_data_from_core", "core_reset_error"})
