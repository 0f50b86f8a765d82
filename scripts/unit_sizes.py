#!/usr/bin/env python3
# Cell count of each unit
import re
import sys


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_report(path):
    modules = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text == "=== design hierarchy ===":
            break
        header = re.fullmatch(r"=== \\?(\S+) ===", text)
        if header:
            current = header.group(1)
            modules[current] = {"cells": {}, "units": {}}
            continue
        if not text or current is None or text.startswith(("Chip area", "of which")):
            continue
        if re.fullmatch(r"\d+\s+- (ports|port bits|submodules)", text):
            continue
        unit = re.fullmatch(r"(\d+)\s+-\s+\\?(\S+)", text)
        if unit:
            modules[current]["units"][unit.group(2)] = int(unit.group(1))
            continue
        row = re.fullmatch(r"(\d+)\s+[\d.]+\s+\\?(\S+)", text)
        if row is None:
            fail(f"{path}:{number}: unparsed line: {text}")
        if row.group(2) != "cells":
            modules[current]["cells"][row.group(2)] = int(row.group(1))
    if not modules:
        fail(f"{path}: no module sections")
    return modules


def leaf_cells(modules, name, seen=()):
    if name in seen:
        fail(f"module {name} contains itself")
    if name not in modules:
        fail(f"submodule {name} has no section")
    total = sum(modules[name]["cells"].values())
    for unit, count in modules[name]["units"].items():
        total += count * leaf_cells(modules, unit, seen + (name,))
    return total


def main():
    if len(sys.argv) != 2:
        fail("usage: unit_sizes.py CELLS_REPORT")
    modules = read_report(sys.argv[1])
    children = set(unit for module in modules.values() for unit in module["units"])
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        fail(f"expected one top module, found {tops}")
    top = tops[0]
    if not modules[top]["units"]:
        fail(f"{top} keeps no unit apart")

    # Add up the copies of each unit, which synthesis names apart
    units = {}
    for unit, count in modules[top]["units"].items():
        base = unit.split("$")[0]
        instances, cells = units.get(base, (0, 0))
        units[base] = (instances + count, cells + count * leaf_cells(modules, unit))
    print(f"{'unit':<20} {'instances':>9} {'cells':>8}")
    for unit, (instances, cells) in sorted(units.items()):
        print(f"{unit:<20} {instances:>9} {cells:>8}")
    print(f"{'top glue':<20} {'':>9} {sum(modules[top]['cells'].values()):>8}")
    print(f"{'total':<20} {'':>9} {leaf_cells(modules, top):>8}")


if __name__ == "__main__":
    main()
