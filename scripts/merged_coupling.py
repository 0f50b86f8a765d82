#!/usr/bin/env python3
"""Capacitance that the other level's wires add to each net.

Compares a level's own extraction with the extraction of the merged layout
(scripts/merged_wires.tcl), net by net, by the total capacitance of each
*D_NET, and prints the added capacitance: how many nets gained, the largest
gain in fF and in percent, and the nets that gained most.

    merged_coupling.py --pair LABEL OWN.spef MERGED.spef [--pair ...] [--top N]

It fails on a file that is missing or has no net, on a *D_NET line it cannot
read, and on a net that is in one file and not the other.
"""

import argparse
import re
import sys

NAME_LINE = re.compile(r"^(\*\d+)\s+(\S+)\s*$")
D_NET = re.compile(r"^\*D_NET\s+(\S+)\s+(\S+)\s*$")
C_UNIT = re.compile(r"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$")
UNITS = {"FF": 1.0, "PF": 1000.0}


def fail(text):
    print(f"MERGED COUPLING FAIL: {text}")
    sys.exit(1)


def totals(path):
    """Total capacitance of each net in fF, by net name."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = {}
    nets = {}
    scale = None
    section = None
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*C_UNIT"):
                match = C_UNIT.match(line)
                if not match or match.group(2).upper() not in UNITS:
                    fail(f"{path} line {number}: unparsed line '{line.strip()}'")
                scale = float(match.group(1)) * UNITS[match.group(2).upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = None
                match = D_NET.match(line)
                if not match:
                    fail(f"{path} line {number}: unparsed line '{line.strip()}'")
                if scale is None:
                    fail(f"{path} line {number}: *D_NET before *C_UNIT")
                name = names.get(match.group(1), match.group(1))
                try:
                    nets[name] = float(match.group(2)) * scale
                except ValueError:
                    fail(f"{path} line {number}: unparsed line '{line.strip()}'")
            elif section == "names" and line.startswith("*"):
                match = NAME_LINE.match(line)
                if match:
                    names[match.group(1)] = match.group(2)
                else:
                    section = None
    if not nets:
        fail(f"{path} has no *D_NET")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("LABEL", "OWN", "MERGED"))
    parser.add_argument("--top", type=int, default=3)
    args = parser.parse_args()

    for label, own_path, merged_path in args.pair:
        own = totals(own_path)
        merged = totals(merged_path)
        only_own = sorted(set(own) - set(merged))
        only_merged = sorted(set(merged) - set(own))
        if only_own or only_merged:
            first = (only_own or only_merged)[0]
            fail(f"{label}: {len(only_own)} nets only in {own_path} and {len(only_merged)} only in "
                 f"{merged_path}, first {first}")
        gains = sorted(((merged[name] - own[name], name) for name in own), reverse=True)
        gained = [gain for gain in gains if gain[0] > 1e-6]
        lost = [gain for gain in gains if gain[0] < -1e-6]
        largest, largest_net = gains[0]
        ratio = max(((merged[name] - own[name]) / own[name] for name in own if own[name] > 0), default=0.0)
        print(f"{label}: {len(own)} nets, {len(gained)} gain capacitance from the other level, "
              f"{len(lost)} lose any; largest gain {largest:.2f} fF on {largest_net}, "
              f"largest share {100 * ratio:.1f}%, total {sum(g for g, _ in gained):.0f} fF")
        for gain, name in gains[:args.top]:
            print(f"  {gain:8.2f} fF  {own[name]:9.2f} -> {merged[name]:9.2f} fF  {name}")
        if lost:
            gain, name = lost[-1]
            print(f"  largest loss {gain:.2f} fF on {name}")


if __name__ == "__main__":
    main()
