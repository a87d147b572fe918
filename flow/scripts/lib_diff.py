#!/usr/bin/env python3
"""Differences between two Liberty views of one cell, arc by arc.

Each timing table (cell_rise, cell_fall, rise_transition, fall_transition,
rise_constraint, fall_constraint) is keyed by pin, related pin and timing
type. The report lists, per port bus and table, the largest difference
between the two views' values in ps. It fails when a view has no arcs, when
the two views hold different arcs, or when a table's size differs.
"""
import argparse
import collections
import re
import sys

TABLES = "cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint"
TOKEN = re.compile(
    r'pin\s*\(\s*"?(?P<pin>[^")]+)"?\s*\)'
    r'|related_pin\s*:\s*"?(?P<related>[^";]+)"?'
    r'|timing_type\s*:\s*"?(?P<type>[^";]+)"?'
    r'|(?P<table>' + TABLES + r')\s*\([^)]*\)\s*\{[^}]*?values\s*\((?P<values>[^;]*)\)',
    re.S)
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE]-?\d+)?')


def read_arcs(path):
    """Table values keyed by (pin, related pin, timing type, table)."""
    with open(path) as handle:
        text = handle.read()
    arcs = {}
    pin = related = timing_type = None
    for match in TOKEN.finditer(text):
        if match.group("pin"):
            pin, related, timing_type = match.group("pin"), None, None
        elif match.group("related"):
            related = match.group("related")
        elif match.group("type"):
            timing_type = match.group("type")
        else:
            values = [float(v) for v in NUMBER.findall(match.group("values"))]
            arcs[(pin, related, timing_type, match.group("table"))] = values
    return arcs


def bus_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", type=int, default=30, help="rows to print")
    args = parser.parse_args()

    first = read_arcs(args.first)
    second = read_arcs(args.second)
    if not first or not second:
        sys.exit("lib_diff: no timing arcs read from %s" % (args.first if not first else args.second))
    if set(first) != set(second):
        only = sorted(set(first) ^ set(second))
        sys.exit("lib_diff: %d arcs in one view only, first %s" % (len(only), only[0]))

    worst = collections.defaultdict(float)
    for key, values in first.items():
        other = second[key]
        if len(values) != len(other):
            sys.exit("lib_diff: table sizes differ at %s" % (key,))
        difference = max(abs(a - b) for a, b in zip(values, other))
        pin, _, timing_type, table = key
        group = (bus_of(pin), timing_type, table)
        worst[group] = max(worst[group], difference)

    print("%d arcs in each view" % len(first))
    print("%10s  %-20s %-22s %s" % ("max ps", "port", "timing type", "table"))
    for (bus, timing_type, table), difference in sorted(worst.items(), key=lambda item: -item[1])[:args.top]:
        print("%10.2f  %-20s %-22s %s" % (difference, bus, timing_type, table))


if __name__ == "__main__":
    main()
