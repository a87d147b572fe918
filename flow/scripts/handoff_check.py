#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lib_limits import BUS_OPEN, DIRECTION, PIN_OPEN  # noqa: E402

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
SLACK_FIGURE = re.compile(r"^(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns$")
VIEW_CORNER = {"SS": "slow", "TT": "typ", "FF": "fast"}
TIMEOUT_S = 1800


class Results:
    def __init__(self):
        self.items = []

    def add(self, passed, name, detail):
        self.items.append((passed, name, detail))
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)

    def failed(self):
        return [item for item in self.items if not item[0]]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_report(results, run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        results.add(False, "report", "%s is missing" % path)
        return None
    with open(path) as report:
        return json.load(report)


# Modes and corners that sign-off timed, from its slack figures
def timed_scenes(results, label, report):
    scenes = {}
    for name, value in report["figures"].items():
        match = SLACK_FIGURE.match(name)
        if match:
            side, mode, corner = match.groups()
            scenes.setdefault((mode, corner), {})[side] = value * 1000.0
    complete = sorted(scene for scene, sides in scenes.items() if len(sides) == 2)
    results.add(bool(complete) and len(complete) == len(scenes), label + " scenes",
                "sign-off timed %s" % " ".join("%s/%s" % scene for scene in complete) if complete else "no slack figures")
    return {scene: scenes[scene] for scene in complete}


# The Tcl scripts print "fact" lines and "fact end" last; anything short of
# that is a failed session.
def run_tool(command, environment, log):
    merged = dict(os.environ)
    merged.update(environment)
    try:
        finished = subprocess.run(command, env=merged, capture_output=True, text=True, timeout=TIMEOUT_S)
        output = finished.stdout + finished.stderr
        code = finished.returncode
    except subprocess.TimeoutExpired:
        output = "timed out after %d s" % TIMEOUT_S
        code = -1
    with open(log, "w") as record:
        record.write(output)
    facts = [line.split()[1:] for line in output.splitlines() if line.startswith("fact ")]
    if code != 0 or not facts or facts[-1] != ["end"]:
        return None
    return facts


def sta_session(args, libs, netlist, design, sdc, spef, label):
    log = os.path.join(args.log_dir, label + ".log")
    environment = {"CHECK_LIBS": " ".join(libs), "CHECK_NETLIST": netlist, "CHECK_DESIGN": design,
                   "CHECK_SDC": sdc, "CHECK_SPEF": spef, "CHECK_REPORT": os.path.join(args.log_dir, label + ".rpt")}
    command = [args.sta, "-no_splash", "-threads", "1", "-exit", os.path.join(SCRIPTS, "handoff_check_sta.tcl")]
    return label, run_tool(command, environment, log)


def layout_session(args, environment, label):
    log = os.path.join(args.log_dir, label + ".log")
    command = [args.openroad, "-no_splash", "-threads", "1", "-exit", os.path.join(SCRIPTS, "handoff_check_layout.tcl")]
    return label, run_tool(command, environment, log)


def fact(facts, key):
    found = [line[1:] for line in facts if line[0] == key]
    return found


# FILES
def expected_files(handoff, design, scenes, view_corners):
    corners = sorted({corner for _, corner in scenes})
    names = ["%s.gds" % design, "%s.lef" % design, "%s.v" % design, "%s.phys.v" % design]
    names += ["%s_%s.lib" % (design, corner) for corner in view_corners]
    names += ["%s_%s.spef" % (design, corner) for corner in corners]
    names += ["%s_%s_%s.sdc" % (design, mode, corner) for mode, corner in scenes]
    return [os.path.join(handoff, name) for name in names]


def check_files(results, label, paths):
    missing = [path for path in paths if not os.path.isfile(path) or os.path.getsize(path) == 0]
    results.add(not missing, label + " files",
                "%d views present" % len(paths) if not missing else "missing or empty: " + " ".join(missing))
    return not missing


# A file that sign-off read is compared with the hash in its report.
def check_read_by_signoff(results, label, path, report, suffix):
    recorded = {name: digest for name, digest in report["inputs"].items() if name.endswith(suffix)}
    if len(recorded) != 1:
        results.add(False, label, "report names %d inputs ending in %s" % (len(recorded), suffix))
        return
    name, digest = recorded.popitem()
    if not os.path.isfile(path):
        results.add(False, label, "%s is missing" % path)
        return
    actual = sha256(path)
    results.add(actual == digest, label,
                "%s is the %s that sign-off read" % (path, name) if actual == digest
                else "%s differs from the %s that sign-off read (sha256 %s, recorded %s)" % (path, name, actual[:12], digest[:12]))


def check_gds(results, label, path, report):
    digests = {digest for name, digest in report["inputs"].items() if name.endswith(".gds")}
    if not os.path.isfile(path):
        results.add(False, label, "%s is missing" % path)
        return
    actual = sha256(path)
    results.add(actual in digests, label,
                "%s is a GDS that sign-off read" % path if actual in digests
                else "%s is no GDS that sign-off read (sha256 %s)" % (path, actual[:12]))


# LIBERTY
def liberty_pins(path):
    pins = {}
    pin = None
    with open(path) as view:
        for line in view:
            # A bus header states a direction of its own, which belongs to no pin
            if BUS_OPEN.match(line):
                pin = None
                continue
            opened = PIN_OPEN.match(line)
            if opened:
                pin = opened.group(2)
                pins[pin] = {"direction": None, "max_transition": None, "max_capacitance": None}
                continue
            if pin is None:
                continue
            match = DIRECTION.match(line)
            if match:
                pins[pin]["direction"] = match.group(1)
            match = re.match(r"^\s*(max_transition|max_capacitance)\s*:\s*([0-9.eE+-]+)\s*;", line)
            if match:
                pins[pin][match.group(1)] = float(match.group(2))
    return pins


def sdc_clock_ports(path):
    ports = set()
    with open(path) as sdc:
        for line in sdc:
            match = re.match(r"^create_clock .*\[get_ports \{?([^}\]]+)\}?\]", line)
            if match:
                ports.update(match.group(1).split())
    return ports


def check_liberty(results, label, path, lef_pins, clocks):
    pins = liberty_pins(path)
    supplies = {name for name, pin in lef_pins.items() if pin["direction"] == "INOUT"}
    signals = {name: pin for name, pin in pins.items() if name not in supplies}
    expected = {name for name in lef_pins if name not in supplies}
    if set(signals) != expected:
        extra = sorted(set(signals) - expected)
        short = sorted(expected - set(signals))
        results.add(False, label + " pins", "differ from the LEF: %d only in Liberty (%s), %d only in LEF (%s)"
                    % (len(extra), " ".join(extra[:5]), len(short), " ".join(short[:5])))
        return
    wrong = [name for name, pin in signals.items() if pin["direction"] != lef_pins[name]["direction"].lower()]
    unlimited = [name for name, pin in signals.items()
                 if (pin["direction"] == "input" and name not in clocks and pin["max_transition"] is None)
                 or (pin["direction"] == "output" and pin["max_capacitance"] is None)]
    inputs = [pin["max_transition"] for name, pin in signals.items() if pin["max_transition"] is not None]
    outputs = [pin["max_capacitance"] for pin in signals.values() if pin["max_capacitance"] is not None]
    passed = not wrong and not unlimited and inputs and outputs
    detail = "%d pins as in the LEF; max_transition %.1f to %.1f ps on %d inputs, max_capacitance %.1f to %.1f fF on %d outputs" % (
        len(signals), min(inputs or [0]), max(inputs or [0]), len(inputs), min(outputs or [0]), max(outputs or [0]), len(outputs))
    if wrong:
        detail = "directions differ from the LEF: " + " ".join(wrong[:5])
    elif unlimited:
        detail = "%d pins without a limit: %s" % (len(unlimited), " ".join(sorted(unlimited)[:5]))
    results.add(passed, label + " pins and limits", detail)


# ABSTRACT AGAINST DATABASE
def check_abstract(results, label, master, views, database, obstructed):
    size = [line[1:] for line in fact(views, "master") if line[0] == master]
    die = fact(database, "die")
    if len(size) != 1 or len(die) != 1:
        results.add(False, label + " size", "no size read for %s" % master)
        return {}
    width, height = (float(value) for value in size[0])
    die_width, die_height = (float(value) for value in die[0])
    results.add(abs(width - die_width) < 0.001 and abs(height - die_height) < 0.001, label + " size",
                "LEF %.3f x %.3f um, database %.3f x %.3f um" % (width, height, die_width, die_height))

    lef_pins = {line[1]: {"direction": line[2], "shapes": int(line[3])} for line in fact(views, "pin") if line[0] == master}
    bterms = {line[0]: line[1] for line in fact(database, "bterm")}
    only_lef = sorted(set(lef_pins) - set(bterms))
    only_database = sorted(set(bterms) - set(lef_pins))
    wrong = sorted(name for name in set(lef_pins) & set(bterms) if lef_pins[name]["direction"] != bterms[name])
    bare = sorted(name for name, pin in lef_pins.items() if pin["shapes"] == 0)
    passed = not only_lef and not only_database and not wrong and not bare and lef_pins
    results.add(passed, label + " pins",
                "%d pins, names and directions as in the database, each with a shape" % len(lef_pins) if passed else
                "only in LEF %s, only in database %s, direction differs %s, without shape %s"
                % (only_lef[:5], only_database[:5], wrong[:5], bare[:5]))

    layers = [line[1:] for line in fact(views, "obstruction") if line[0] == master]
    held = set(layers[0]) if layers else set()
    short = [layer for layer in obstructed if layer not in held]
    results.add(not short, label + " obstructions",
                "obstructed on %s" % " ".join(obstructed) if not short else "no obstruction on " + " ".join(short))
    return lef_pins


def check_netlists(results, label, database, views, timing_cells):
    cells = fact(database, "cells")
    linked = fact(views, "linked")
    if len(cells) != 1 or len(linked) != 1 or not timing_cells:
        results.add(False, label + " netlists", "cell counts not read")
        return
    total, physical = (int(value) for value in cells[0])
    results.add(int(linked[0][0]) == total, label + " physical netlist",
                "%s cells linked, database %d" % (linked[0][0], total))
    counts = sorted(set(timing_cells))
    results.add(counts == [total - physical], label + " netlist",
                "%s cells linked in every timing session, database %d less %d physical-only"
                % (" ".join(str(count) for count in counts), total, physical))


def corner_libs(corner):
    value = os.environ.get("HANDOFF_LIBS_" + corner, "").split()
    if not value:
        raise SystemExit("handoff_check: HANDOFF_LIBS_%s is not set" % corner)
    return value


def main():
    parser = argparse.ArgumentParser(description="Read a revision's hand-off views back and compare them with sign-off")
    parser.add_argument("--handoff", required=True, help="hand-off folder of one revision")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the top")
    parser.add_argument("--bank-signoff", required=True, help="sign-off output folder of the bank")
    parser.add_argument("--top-bank-views", required=True, help="folder of the bank Liberty views that the top's sign-off read")
    parser.add_argument("--kit-lefs", required=True, help="technology, cell and SRAM LEF files, space separated")
    parser.add_argument("--top-obstructed", required=True, help="layers the top's abstract must obstruct")
    parser.add_argument("--bank-obstructed", required=True, help="layers the bank's abstract must obstruct")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--tolerance-ps", type=float, default=2.0, help="largest slack difference from sign-off")
    args = parser.parse_args()

    results = Results()
    args.log_dir = os.path.join(args.handoff, "check")
    os.makedirs(args.log_dir, exist_ok=True)
    bank_dir = os.path.join(args.handoff, "tfu_bank")

    # SIGN-OFF REPORTS
    top_report = load_report(results, args.signoff)
    bank_report = load_report(results, args.bank_signoff)
    if top_report is None or bank_report is None:
        return finish(results, [])
    top_scenes = timed_scenes(results, "tfu_top", top_report)
    bank_scenes = timed_scenes(results, "tfu_bank", bank_report)

    # FILES
    top_ready = check_files(results, "tfu_top", expected_files(args.handoff, "tfu_top", top_scenes, ["slow", "fast"]))
    bank_ready = check_files(results, "tfu_bank", expected_files(bank_dir, "tfu_bank", bank_scenes, ["slow", "typ", "fast"]))

    # WHAT SIGN-OFF READ
    check_gds(results, "tfu_top GDS", os.path.join(args.handoff, "tfu_top.gds"), top_report)
    check_gds(results, "tfu_bank GDS", os.path.join(bank_dir, "tfu_bank.gds"), bank_report)
    check_read_by_signoff(results, "tfu_bank LEF", os.path.join(bank_dir, "tfu_bank.lef"), top_report, "/tfu_bank.lef")
    for corner in sorted({corner for _, corner in top_scenes}):
        name = "tfu_bank_%s.lib" % VIEW_CORNER[corner]
        check_read_by_signoff(results, "tfu_bank Liberty timed with the top, " + corner,
                              os.path.join(args.top_bank_views, name), top_report, "/" + name)
        check_read_by_signoff(results, "tfu_bank Liberty in the hand-off, " + corner,
                              os.path.join(bank_dir, name), top_report, "/" + name)

    # SESSIONS
    kit_lefs = args.kit_lefs.split()
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs.append(pool.submit(layout_session, args, {"CHECK_STEP": "database",
                                "CHECK_ODB": os.path.join(args.signoff, "layout", "final.odb")}, "tfu_top_database"))
        jobs.append(pool.submit(layout_session, args, {"CHECK_STEP": "database",
                                "CHECK_ODB": os.path.join(args.bank_signoff, "layout", "final.odb")}, "tfu_bank_database"))
        if top_ready and bank_ready:
            libraries = [os.path.join(args.handoff, "tfu_top_%s.lib" % corner) for corner in ("slow", "fast")]
            libraries += [os.path.join(bank_dir, "tfu_bank_%s.lib" % corner) for corner in ("slow", "typ", "fast")]
            jobs.append(pool.submit(layout_session, args, {
                "CHECK_STEP": "views",
                "CHECK_LEFS": " ".join(kit_lefs + [os.path.join(bank_dir, "tfu_bank.lef"), os.path.join(args.handoff, "tfu_top.lef")]),
                "CHECK_MASTERS": "tfu_top tfu_bank", "CHECK_LIBERTY": " ".join(libraries),
                "CHECK_NETLIST": os.path.join(args.handoff, "tfu_top.phys.v"), "CHECK_DESIGN": "tfu_top"}, "tfu_top_views"))
            jobs.append(pool.submit(layout_session, args, {
                "CHECK_STEP": "views", "CHECK_LEFS": " ".join(kit_lefs), "CHECK_MASTERS": "", "CHECK_LIBERTY": "",
                "CHECK_NETLIST": os.path.join(bank_dir, "tfu_bank.phys.v"), "CHECK_DESIGN": "tfu_bank"}, "tfu_bank_views"))
        if top_ready:
            for mode, corner in top_scenes:
                libs = corner_libs(corner) + [os.path.join(args.top_bank_views, "tfu_bank_%s.lib" % VIEW_CORNER[corner])]
                jobs.append(pool.submit(sta_session, args, libs, os.path.join(args.handoff, "tfu_top.v"), "tfu_top",
                                        os.path.join(args.handoff, "tfu_top_%s_%s.sdc" % (mode, corner)),
                                        os.path.join(args.handoff, "tfu_top_%s.spef" % corner), "tfu_top_%s_%s" % (mode, corner)))
        if bank_ready:
            for mode, corner in bank_scenes:
                jobs.append(pool.submit(sta_session, args, corner_libs(corner), os.path.join(bank_dir, "tfu_bank.v"), "tfu_bank",
                                        os.path.join(bank_dir, "tfu_bank_%s_%s.sdc" % (mode, corner)),
                                        os.path.join(bank_dir, "tfu_bank_%s.spef" % corner), "tfu_bank_%s_%s" % (mode, corner)))
        sessions = dict(job.result() for job in jobs)

    for label, facts in sorted(sessions.items()):
        if facts is None:
            results.add(False, label, "session did not finish, see %s" % os.path.join(args.log_dir, label + ".log"))

    # ABSTRACTS, LIBERTY AND NETLISTS
    top_database = sessions.get("tfu_top_database")
    bank_database = sessions.get("tfu_bank_database")
    top_views = sessions.get("tfu_top_views")
    bank_views = sessions.get("tfu_bank_views")
    if top_database and bank_database and top_views and bank_views:
        top_pins = check_abstract(results, "tfu_top LEF", "tfu_top", top_views, top_database, args.top_obstructed.split())
        bank_pins = check_abstract(results, "tfu_bank LEF", "tfu_bank", top_views, bank_database, args.bank_obstructed.split())
        read_back = {line[0]: int(line[1]) for line in fact(top_views, "liberty")}
        for path, pins, design in [(os.path.join(args.handoff, "tfu_top_%s.lib" % corner), top_pins, "tfu_top") for corner in ("slow", "fast")] + \
                                  [(os.path.join(bank_dir, "tfu_bank_%s.lib" % corner), bank_pins, "tfu_bank") for corner in ("slow", "typ", "fast")]:
            label = "%s Liberty %s" % (design, os.path.basename(path))
            results.add(read_back.get(path) == 1, label + " read", "OpenSTA read %s cells" % read_back.get(path, "no"))
            clocks = sdc_clock_ports(os.path.join(os.path.dirname(path), "%s_func_SS.sdc" % design))
            check_liberty(results, label, path, pins, clocks)
        for design, scenes, database, views in (("tfu_top", top_scenes, top_database, top_views),
                                                ("tfu_bank", bank_scenes, bank_database, bank_views)):
            timing_cells = []
            for mode, corner in scenes:
                facts = sessions.get("%s_%s_%s" % (design, mode, corner))
                if facts and fact(facts, "cells"):
                    timing_cells.append(int(fact(facts, "cells")[0][0]))
            check_netlists(results, design, database, views, timing_cells)
    else:
        results.add(False, "abstracts", "a layout session did not run, so the LEF, Liberty and netlist checks did not run")

    # TIMING AGAINST SIGN-OFF
    rows = []
    for design, scenes in (("tfu_top", top_scenes), ("tfu_bank", bank_scenes)):
        for (mode, corner), figures in sorted(scenes.items()):
            facts = sessions.get("%s_%s_%s" % (design, mode, corner))
            if not facts:
                results.add(False, "%s %s %s timing" % (design, mode, corner), "not timed")
                continue
            read = {side: float(fact(facts, side)[0][0]) for side in ("setup", "hold") if fact(facts, side)}
            for side in ("setup", "hold"):
                if side not in read:
                    results.add(False, "%s %s %s %s" % (design, mode, corner, side), "no slack read")
                    continue
                difference = read[side] - figures[side]
                results.add(abs(difference) <= args.tolerance_ps, "%s %s %s %s" % (design, mode, corner, side),
                            "%.3f ps, sign-off %.3f ps, difference %+.3f ps" % (read[side], figures[side], difference))
                rows.append((design, mode, corner, side, read[side], figures[side], difference))
    return finish(results, rows)


def finish(results, rows):
    failed = results.failed()
    print("")
    print("%-9s %-6s %-3s %-6s %10s %10s %8s" % ("design", "mode", "cor", "check", "read ps", "signoff ps", "diff"))
    for row in rows:
        print("%-9s %-6s %-3s %-6s %10.3f %10.3f %+8.3f" % row)
    print("handoff_check: %d checks, %d failed" % (len(results.items), len(failed)))
    for _, name, detail in failed:
        print("  FAILED %s: %s" % (name, detail))
    return 1 if failed or not results.items else 0


if __name__ == "__main__":
    sys.exit(main())
