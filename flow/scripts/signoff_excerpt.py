#!/usr/bin/env python3
"""Short excerpts of a signoff run's timing reports, for the run records.

For each mode and corner given, the path of least slack in setup.rpt or
hold.rpt, and the pins over the slew limit in max_slew.rpt at SS. The output
names the run and says that this script wrote it. A missing report, a report
with no path, or a slack that does not parse stops the script with exit 1.
"""

import argparse
import pathlib
import re
import sys

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")

# (mode, corner, report, title)
SECTIONS = [
    ("func", "SS", "setup.rpt", "func, SS, setup (worst path)"),
    ("func", "FF", "hold.rpt", "func, FF, hold (worst path)"),
    ("shift", "SS", "setup.rpt", "shift, SS, setup (worst path)"),
    ("shift", "FF", "hold.rpt", "shift, FF, hold (worst path)"),
]


def fail(message):
    print("signoff_excerpt: " + message, file=sys.stderr)
    sys.exit(1)


def read_report(path):
    if not path.is_file():
        fail("no report at %s" % path)
    return path.read_text().splitlines()


def paths_of(lines):
    """Each path as (slack, lines), from a Startpoint line to its slack line."""
    paths = []
    current = None
    for line in lines:
        if line.startswith("Startpoint:"):
            current = [line]
            continue
        if current is None:
            continue
        current.append(line)
        match = SLACK.match(line)
        if match:
            paths.append((float(match.group(1)), current))
            current = None
    return paths


def worst_path(path):
    paths = paths_of(read_report(path))
    if not paths:
        fail("no path with a slack in %s" % path)
    return min(paths, key=lambda item: item[0])[1]


def slew_violators(path):
    lines = read_report(path)
    found = []
    for line in lines:
        if "(VIOLATED)" in line and line not in found:
            found.append(line)
    if not any(line.startswith("max slew") for line in lines) and lines:
        fail("%s has no max slew table" % path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", help="the --out folder of a signoff run")
    parser.add_argument("--title", required=True, help="first line: the level, run and database")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    timing = pathlib.Path(arguments.signoff_out) / "timing"
    text = [arguments.title, "Written by flow/scripts/signoff_excerpt.py from %s (ns, fF)." % timing, ""]
    for mode, corner, report, title in SECTIONS:
        text.append("== %s ==" % title)
        text.extend(worst_path(timing / mode / corner / report))
        text.append("")
    text.append("== func, SS, max slew (pins over the limit) ==")
    violators = slew_violators(timing / "func" / "SS" / "max_slew.rpt")
    text.extend(violators if violators else ["none"])
    pathlib.Path(arguments.output).write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
