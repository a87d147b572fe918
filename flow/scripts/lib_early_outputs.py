#!/usr/bin/env python3
"""Take the earliest arrivals into a fast-corner view's clock-to-output arcs.

write_timing_model writes each clocked output's latest arrival (max
analysis). view_early_outputs.tcl writes, per output, how much earlier the
earliest arrival is, for the rising and the falling output. This script
subtracts those shifts from the cell_rise and cell_fall tables of each
output's clocked arc (timing_type rising_edge or falling_edge), so that a
top reading the view checks hold against the earliest arrival.

It fails when the shifts file names a pin the view lacks, when a clocked
output of the view has no shift, when a pin has more than one clocked arc,
or when an arc has no cell_rise or cell_fall table.
"""

import argparse
import re
import sys

PIN_RE = re.compile(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
TIMING_RE = re.compile(r'\btiming\s*\(\s*\)\s*\{')
CLOCKED_RE = re.compile(r'\btiming_type\s*:\s*"?(rising_edge|falling_edge)"?\s*;')
TABLE_RE = re.compile(r'\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{')
VALUES_RE = re.compile(r'\bvalues\s*\(\s*"([^"]*)"\s*\)')


def fail(message):
    print("lib_early_outputs: " + message, file=sys.stderr)
    sys.exit(1)


def block_end(text, open_brace):
    """Index just past the brace that closes the one at open_brace."""
    depth = 0
    in_string = False
    for index in range(open_brace, len(text)):
        char = text[index]
        if char == '"':
            in_string = not in_string
        elif in_string:
            continue
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces after offset %d" % open_brace)


def read_shifts(path):
    shifts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                fail("%s:%d: expected 'port rise fall', got '%s'" % (path, number, line))
            try:
                rise, fall = float(fields[1]), float(fields[2])
            except ValueError:
                fail("%s:%d: shifts are not numbers: '%s'" % (path, number, line))
            if rise < 0 or fall < 0:
                fail("%s:%d: negative shift: '%s'" % (path, number, line))
            if fields[0] in shifts:
                fail("%s:%d: %s named twice" % (path, number, fields[0]))
            shifts[fields[0]] = {"cell_rise": rise, "cell_fall": fall}
    if not shifts:
        fail("%s holds no shift" % path)
    return shifts


def shift_values(values, shift):
    numbers = []
    for field in values.split(","):
        field = field.strip()
        try:
            numbers.append(float(field) - shift)
        except ValueError:
            fail("table value '%s' is not a number" % field)
    return ",".join("%.5f" % number for number in numbers)


def shift_timing(timing, pin, shifts):
    """Rewrite the cell_rise and cell_fall tables of one clocked arc."""
    seen = set()
    pieces = []
    position = 0
    for match in TABLE_RE.finditer(timing):
        if match.start() < position:
            continue
        end = block_end(timing, match.end() - 1)
        table = timing[match.start():end]
        values = list(VALUES_RE.finditer(table))
        if len(values) != 1:
            fail("%s %s: %d values groups" % (pin, match.group(1), len(values)))
        shifted = shift_values(values[0].group(1), shifts[match.group(1)])
        table = table[:values[0].start(1)] + shifted + table[values[0].end(1):]
        pieces.append(timing[position:match.start()])
        pieces.append(table)
        position = end
        seen.add(match.group(1))
    pieces.append(timing[position:])
    if seen != {"cell_rise", "cell_fall"}:
        fail("%s: clocked arc lacks %s" % (pin, ", ".join(sorted({"cell_rise", "cell_fall"} - seen))))
    return "".join(pieces)


def shift_library(text, shifts):
    pieces = []
    position = 0
    done = set()
    for match in PIN_RE.finditer(text):
        if match.start() < position:
            continue
        pin = match.group(1)
        end = block_end(text, match.end() - 1)
        body = text[match.start():end]
        timings = []
        for timing in TIMING_RE.finditer(body):
            timing_end = block_end(body, timing.end() - 1)
            if CLOCKED_RE.search(body[timing.start():timing_end]):
                timings.append((timing.start(), timing_end))
        if not timings:
            continue
        if len(timings) > 1:
            fail("%s has %d clocked arcs" % (pin, len(timings)))
        if pin not in shifts:
            fail("clocked output %s has no shift" % pin)
        start, stop = timings[0]
        body = body[:start] + shift_timing(body[start:stop], pin, shifts[pin]) + body[stop:]
        pieces.append(text[position:match.start()])
        pieces.append(body)
        position = end
        done.add(pin)
    pieces.append(text[position:])
    missing = sorted(set(shifts) - done)
    if missing:
        fail("%d shifted pins not in the view, first %s" % (len(missing), missing[0]))
    return "".join(pieces), len(done)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--shifts", required=True, help="file from view_early_outputs.tcl")
    parser.add_argument("library", help="Liberty view, rewritten in place")
    args = parser.parse_args()
    shifts = read_shifts(args.shifts)
    with open(args.library) as handle:
        text = handle.read()
    text, count = shift_library(text, shifts)
    with open(args.library, "w") as handle:
        handle.write(text)
    largest = max(max(pair.values()) for pair in shifts.values())
    print("lib_early_outputs: %s: %d clocked outputs moved earlier, by up to %.2f ps" % (args.library, count, largest))


if __name__ == "__main__":
    main()
