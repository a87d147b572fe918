import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xprop_cells

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
COMPILE_SECONDS = 1800
SIMULATION_SECONDS = 600

LEVELS = {
    "tfu_top": {
        "bench": "xprop_top_tb",
        "outputs": ["req_ready", "tex_valid", "tex_mask", "l2_req_valid", "hreadyout", "hresp"],
        "transfers": ["ahb1_first_edge", "ahb1_write_ctrl", "ahb1_read_ctrl", "ahb1_read_status",
                      "ahb2_first_edge", "ahb2_early_read", "ahb2_write_ctrl", "ahb2_read_ctrl"],
        "support": ["xprop_ahb.sv"],
    },
    "tfu_bank": {
        "bench": "xprop_bank_tb",
        "outputs": ["breq_hold", "bmiss_valid", "bret_count", "bevt_hit", "bevt_miss", "bevt_merge"],
        "transfers": [],
        "support": [],
    },
}

# Icarus 13 rejects a write to one member of a packed struct held in an
# unpacked array ("the type of the variable doesn't match the context type").
# The simulated copy writes the whole entry instead, which is the same logic
# because the three members fill the struct in this order.
REWRITES = {
    "tfu_bank_return.sv": (
        re.compile(r"entries\[index\]\.data <= write_data;\s*"
                   r"entries\[index\]\.mask <= write_mask;\s*"
                   r"entries\[index\]\.pass <= write_pass;"),
        "entries[index] <= {write_data, write_mask, write_pass};",
    ),
}


def check(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {text}", flush=True)
    return 0 if passed else 1


def sources(level, rtl_root, work):
    """RTL files of the level from its design file, with the Icarus rewrites applied to copies."""
    with open(os.path.join(ROOT, "designs", f"{level}.json")) as handle:
        design = json.load(handle)
    files = []
    for pattern in design["files"]:
        matched = sorted(glob.glob(os.path.join(rtl_root, pattern)))
        if not matched:
            raise FileNotFoundError(f"no file matches {pattern} under {rtl_root}")
        files.extend(matched)

    copies = os.path.join(work, "rtl")
    os.makedirs(copies, exist_ok=True)
    result = []
    for path in files:
        rewrite = REWRITES.get(os.path.basename(path))
        if rewrite is None:
            result.append(path)
            continue
        with open(path) as handle:
            text = handle.read()
        pattern, replacement = rewrite
        text, count = pattern.subn(replacement, text)
        if count == 0:
            result.append(path)
            continue
        copy = os.path.join(copies, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        print(f"Icarus workaround: {os.path.relpath(path, rtl_root)} simulated from {copy}, "
              f"with its struct member writes joined into one", flush=True)
        result.append(copy)
    return result


def netlist_sources(level, netlists, models, work):
    """Kit models, the cell wrappers and the netlists; raises ValueError when a master has no model."""
    for path in netlists:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"no netlist {path}")
    defined = set()
    masters = set()
    for path in netlists:
        names, used = xprop_cells.netlist_masters(path)
        defined |= names
        masters |= used
    if level not in defined:
        raise ValueError(f"no module {level} in {' '.join(netlists)}")
    design_modules = defined | {os.path.splitext(os.path.basename(path))[0] for path in models}
    cell_map = os.path.join(work, "cell_map.v")
    kit_paths, missing = xprop_cells.write_cell_map(masters, design_modules, KIT, cell_map)
    if not kit_paths:
        raise FileNotFoundError(f"no ASAP7 cell models in {KIT}")
    if missing:
        raise ValueError(f"{len(missing)} masters without a model: {' '.join(missing[:5])}")
    print(f"Netlist mode: {len(masters)} masters from {' '.join(netlists)}, models from {KIT}, "
          f"wrappers in {cell_map}", flush=True)
    return kit_paths + [cell_map] + netlists


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL, or of a "
                                     "synthesised netlist, in Icarus Verilog.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds rtl/")
    parser.add_argument("--netlist", help="netlist of the level, simulated instead of the RTL")
    parser.add_argument("--bank-netlist", help="netlist of tfu_bank, for a top netlist that holds it as a macro")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    level = LEVELS[options.level]
    models = sorted(glob.glob(os.path.join(ROOT, "tb/models/*.sv")))

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return check(False, f"{options.level} xprop: tool {tool} not found")

    if options.bank_netlist and not options.netlist:
        return check(False, f"{options.level} xprop: --bank-netlist needs --netlist")
    try:
        if options.netlist:
            netlists = [os.path.abspath(options.netlist)]
            if options.bank_netlist:
                netlists.append(os.path.abspath(options.bank_netlist))
            design = netlist_sources(options.level, netlists, models, options.work)
        else:
            design = sources(options.level, os.path.abspath(options.rtl_root), options.work)
    except (OSError, KeyError, ValueError) as error:
        return check(False, f"{options.level} xprop sources: {error}")
    support = ["xprop_watch.sv"] + level["support"] + [f"{level['bench']}.sv"]
    bench = [os.path.join(HERE, name) for name in support]
    binary = os.path.join(options.work, f"{level['bench']}.vvp")

    compile_log = os.path.join(options.work, "compile.log")
    command = ["iverilog", "-g2012", "-s", level["bench"], "-o", binary] + design + models + bench
    started = time.monotonic()
    try:
        with open(compile_log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        return check(False, f"{options.level} xprop compile: over {COMPILE_SECONDS} s")
    if result.returncode != 0:
        return check(False, f"{options.level} xprop compile: exit status {result.returncode}, see {compile_log}")

    print(f"Compiled in {time.monotonic() - started:.1f} s", flush=True)

    simulation_log = os.path.join(options.work, "simulation.log")
    started = time.monotonic()
    try:
        with open(simulation_log, "w") as handle:
            result = subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        return check(False, f"{options.level} xprop simulation: over {SIMULATION_SECONDS} s")
    if result.returncode != 0:
        return check(False, f"{options.level} xprop simulation: exit status {result.returncode}, see {simulation_log}")

    print(f"Simulated in {time.monotonic() - started:.1f} s, log {simulation_log}", flush=True)

    with open(simulation_log) as handle:
        lines = handle.read().splitlines()
    failures = 0
    for name in level["outputs"] + level["transfers"]:
        found = [line for line in lines if re.match(rf"(PASS|FAIL) {options.level} {re.escape(name)}:", line)]
        if len(found) != 1:
            failures += check(False, f"{options.level} {name}: {len(found)} result lines in {simulation_log}")
            continue
        print(found[0], flush=True)
        failures += 0 if found[0].startswith("PASS") else 1

    check(failures == 0, f"xprop {options.level}: {failures} failed checks")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
