#!/usr/bin/env python3
import argparse
import re
import sys

PIN_OPEN = re.compile(r'^(\s*)pin\("?([^")]+)"?\)\s*\{\s*$')
BUS_OPEN = re.compile(r'^\s*bus\("?([^")]+)"?\)\s*\{\s*$')
DIRECTION = re.compile(r'^\s*direction\s*:\s*(\w+)\s*;')
INDEX_1 = re.compile(r'index_1\("([^"]+)"\)')


def fail(message):
    print("lib_limits: " + message, file=sys.stderr)
    sys.exit(1)


def read_input_slew(sdc_path):
    values = []
    with open(sdc_path) as sdc:
        for line in sdc:
            match = re.match(r"^\s*set\s+input_slew\s+([0-9.]+)\s*$", line)
            if match:
                values.append(float(match.group(1)))
    if len(values) != 1:
        fail("%s: expected one 'set input_slew N', found %d" % (sdc_path, len(values)))
    return values[0]


# One line a pin: "name slew", slew in the view's time unit. A pin given
# twice, a value that is not a number or an empty file stops the script.
def read_pin_slews(path):
    slews = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                fail("%s:%d: expected 'pin slew': %s" % (path, number, line.strip()))
            try:
                slew = float(words[1])
            except ValueError:
                fail("%s:%d: slew is not a number: %s" % (path, number, words[1]))
            if slew <= 0:
                fail("%s:%d: slew of %s is not positive" % (path, number, words[0]))
            if words[0] in slews:
                fail("%s:%d: pin %s given twice" % (path, number, words[0]))
            slews[words[0]] = slew
    if not slews:
        fail("%s: no pin slews" % path)
    return slews


# Each output pin takes the largest load of its own delay tables, so that the
# top never loads a pin beyond what the view tabulates.
def output_table_loads(lines):
    loads = {}
    pin = None
    direction = None
    for line in lines:
        opened = PIN_OPEN.match(line)
        if opened:
            pin = opened.group(2)
            direction = None
        match = DIRECTION.match(line)
        if match:
            direction = match.group(1)
        match = INDEX_1.search(line)
        if match and direction == "output":
            largest = max(float(value) for value in match.group(1).split(","))
            loads[pin] = max(loads.get(pin, largest), largest)
    if not loads:
        fail("no output table with index_1 found")
    return loads


# A single value holds for every input, a table holds pin by pin and must
# name every limited input.
def input_limit(max_transition, pin):
    if not isinstance(max_transition, dict):
        return max_transition
    if pin not in max_transition:
        fail("input pin %s has no slew in the pin list" % pin)
    return max_transition[pin]


# A bus group states a direction for its members, and each member pin states
# its own again, so limits go on the member pins only.
def add_limits(lines, skipped, max_transition, loads):
    result = []
    counts = {"input": 0, "output": 0}
    pin = None
    in_bus_header = False
    for line in lines:
        opened = PIN_OPEN.match(line)
        if opened:
            pin = opened.group(2)
            in_bus_header = False
        if BUS_OPEN.match(line):
            in_bus_header = True
        if re.match(r"^\s*(max_transition|max_capacitance)\s*:", line):
            fail("pin %s already carries a limit: %s" % (pin, line.strip()))
        result.append(line)
        match = DIRECTION.match(line)
        if not match:
            continue
        if in_bus_header:
            in_bus_header = False
            continue
        if pin is None:
            fail("direction outside a pin: %s" % line.strip())
        indent = re.match(r"^(\s*)", line).group(1)
        direction = match.group(1)
        if direction == "input" and pin not in skipped:
            result.append("%smax_transition : %.4f;\n" % (indent, input_limit(max_transition, pin)))
            counts["input"] += 1
        elif direction == "output":
            if pin not in loads:
                fail("output pin %s has no delay table" % pin)
            result.append("%smax_capacitance : %.4f;\n" % (indent, loads[pin]))
            counts["output"] += 1
        elif direction != "input" or pin not in skipped:
            fail("pin %s has direction %s" % (pin, direction))
        pin = None
    if counts["input"] == 0 or counts["output"] == 0:
        fail("found %d inputs and %d outputs to limit" % (counts["input"], counts["output"]))
    return result, counts


def limited_inputs(lines):
    names = set()
    pin = None
    for line in lines:
        opened = PIN_OPEN.match(line)
        if opened:
            pin = opened.group(2)
        if pin and re.match(r"^\s*max_transition\s*:", line):
            names.add(pin)
    return names


def main():
    parser = argparse.ArgumentParser(description="Add port limits to a partition's Liberty view")
    slew_source = parser.add_mutually_exclusive_group(required=True)
    slew_source.add_argument("--sdc", help="SDC with 'set input_slew N' (N in the view's time unit)")
    slew_source.add_argument("--max-transition", type=float, help="one max_transition for every input, in the view's time unit")
    slew_source.add_argument("--pin-slews", help="file of 'pin slew' lines, one max_transition a pin")
    parser.add_argument("--max-capacitance", type=float,
                        help="one max_capacitance for every output, in the view's capacitance unit (default: the largest load of each pin's tables)")
    parser.add_argument("--skip", action="append", default=[], help="input pin left without max_transition (clock, supplies)")
    parser.add_argument("liberty", help="view to change in place")
    args = parser.parse_args()

    with open(args.liberty) as view:
        lines = view.readlines()
    if not any('time_unit' in line and '"1ps"' in line for line in lines):
        fail("%s: time unit is not 1ps" % args.liberty)
    if args.sdc:
        max_transition = read_input_slew(args.sdc)
    elif args.pin_slews:
        max_transition = read_pin_slews(args.pin_slews)
    else:
        max_transition = args.max_transition
        if max_transition <= 0:
            fail("max_transition %s is not positive" % max_transition)
    loads = output_table_loads(lines)
    if args.max_capacitance is not None:
        if not any('capacitive_load_unit' in line and '1,ff' in line.replace(" ", "").lower() for line in lines):
            fail("%s: capacitance unit is not 1ff" % args.liberty)
        if args.max_capacitance <= 0:
            fail("max_capacitance %s is not positive" % args.max_capacitance)
        loads = {pin: args.max_capacitance for pin in loads}
    limited, counts = add_limits(lines, set(args.skip), max_transition, loads)
    if isinstance(max_transition, dict):
        unused = set(max_transition) - limited_inputs(limited)
        if unused:
            fail("pin list names %d pins that are not limited inputs of the view: %s" % (len(unused), " ".join(sorted(unused)[:5])))
        slews = "%.1f to %.1f" % (min(max_transition.values()), max(max_transition.values()))
    else:
        slews = "%.1f" % max_transition
    with open(args.liberty, "w") as view:
        view.writelines(limited)
    print("lib_limits: %s: max_transition %s ps on %d inputs, max_capacitance %.2f to %.2f fF on %d outputs"
          % (args.liberty, slews, counts["input"], min(loads.values()), max(loads.values()), counts["output"]))


if __name__ == "__main__":
    main()
