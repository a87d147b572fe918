"""Fan-in cones of registers in a flat Yosys netlist of standard cells.

A cone runs back from a register's data pins through combinational cells
and stops at registers, clock gates, macros, ports and constants.
"""
import argparse
import fnmatch
import re
from collections import Counter

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
DATA_PINS = {"D", "SI", "SE"}


def is_register(cell_type):
    return cell_type.startswith(("DFF", "SDF", "ICG", "DLL", "DHL", "ASYNC"))


def is_standard(cell_type):
    return "_ASAP7_75t_" in cell_type


def clean(name):
    return name.strip().lstrip("\\").replace(" [", "[")


def read_netlist(path):
    """Instances as {name: (type, {pin: net})} and drivers as {net: name}."""
    instances = {}
    drivers = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                found = CELL.match(line)
                if found and found.group(1) not in ("module", "input", "output", "wire"):
                    current = (clean(found.group(2)), found.group(1), {})
                continue
            found = PIN.match(line)
            if found:
                current[2][found.group(1)] = clean(found.group(2))
            elif line.strip() == ");":
                name, cell_type, pins = current
                instances[name] = (cell_type, pins)
                if is_standard(cell_type):
                    for pin, net in pins.items():
                        if pin in OUTPUT_PINS:
                            drivers[net] = name
                current = None
    return instances, drivers


def registers(instances, patterns):
    names = []
    for name, (cell_type, _) in instances.items():
        if is_register(cell_type) and any(fnmatch.fnmatchcase(name, p) for p in patterns):
            names.append(name)
    return sorted(names)


def cone(instances, drivers, endpoints):
    """Combinational cells behind the data pins of `endpoints`."""
    seen = set()
    nets = [net for e in endpoints for pin, net in instances[e][1].items() if pin in DATA_PINS]
    while nets:
        driver = drivers.get(nets.pop())
        if driver is None or driver in seen:
            continue
        cell_type, pins = instances[driver]
        if is_register(cell_type):
            continue
        seen.add(driver)
        nets.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    return seen


def kind(cell_type):
    """Cell function without drive strength and threshold voltage."""
    base = cell_type.split("_ASAP7")[0]
    return re.sub(r"x[0-9p]+$", "", base)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("registers", nargs="+", help="register name patterns, * as wildcard")
    parser.add_argument("--cells", action="store_true", help="list the cone's cells")
    options = parser.parse_args()

    instances, drivers = read_netlist(options.netlist)
    endpoints = registers(instances, options.registers)
    cells = cone(instances, drivers, endpoints)
    print(f"netlist {options.netlist}")
    print(f"registers {len(endpoints)}")
    for name in endpoints:
        print(f"  {name} {instances[name][0]}")
    print(f"cone cells {len(cells)}")
    for cell_kind, count in sorted(Counter(kind(instances[c][0]) for c in cells).items()):
        print(f"  {cell_kind} {count}")
    if options.cells:
        for name in sorted(cells):
            print(f"  cell {name} {instances[name][0]}")


if __name__ == "__main__":
    main()
