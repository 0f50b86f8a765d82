#!/usr/bin/env python3
# IR drop of both levels

import argparse
import json
import re
import sys

# The sign-off report gives each rail as an item drop/NET whose text starts
# with the drop in percent and carries the drop in mV after the limit
DROP_TEXT = re.compile(r"^\s*([0-9.eE+-]+) % \(at most [0-9.eE+-]+\), ([0-9.eE+-]+) mV")


# Read {rail: (percent, millivolts)} from one level's report, with the
# problems found on the way
def read_drops(path, level):
    problems = []
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return {}, [f"{level}: cannot read {path} ({error})"]

    # Check that the report is the level's own
    if report.get("top") != level:
        problems.append(f"{level}: {path} is the report of {report.get('top')!r}")
    ir = report.get("checks", {}).get("ir")
    if not ir:
        return {}, problems + [f"{level}: {path} has no IR check (run the whole sign-off)"]

    # Take each rail's figures from its item
    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            if item.get("status") == "error":
                problems.append(f"{level}: IR check did not run: {item.get('text', '')[:160]}")
            continue
        rail = name.split("/", 1)[1]
        match = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            problems.append(f"{level}: no drop measured on {rail}: {item.get('text', '')[:160]}")
            continue
        drops[rail] = (float(match.group(1)), float(match.group(2)))

    # Compare with the check's own worst figure
    worst = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if worst is None:
        problems.append(f"{level}: the figure ir_drop_pct is missing")
    elif drops and abs(worst - max(percent for percent, _ in drops.values())) > 1e-3:
        problems.append(f"{level}: the rails' worst drop differs from ir_drop_pct {worst:.4g} %")
    return drops, problems


def main():
    parser = argparse.ArgumentParser(description="Add the static IR drop of the partition to the top's, per rail.")
    parser.add_argument("--partition", default="build/signoff/nvc_channel/report.json")
    parser.add_argument("--top", default="build/signoff/tinamou_nvc/report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="limit of the sum, percent of the supply")
    parser.add_argument("--share", type=float, default=1.5, help="limit of each level, percent of the supply")
    arguments = parser.parse_args()
    failures = 0

    def report(ok, text):
        nonlocal failures
        print(f"  {'pass' if ok else 'FAIL'}  {text}")
        failures += not ok

    # Read both levels
    print("IR drop of both levels")
    levels = {"nvc_channel": arguments.partition, "tinamou_nvc": arguments.top}
    drops = {}
    for level, path in levels.items():
        print(f"  read  {level} from {path}")
        drops[level], problems = read_drops(path, level)
        for problem in problems:
            report(False, problem)

    # Check each level against its share
    rails = sorted(set(drops["nvc_channel"]) | set(drops["tinamou_nvc"]))
    if not rails:
        report(False, "no rail has a measured drop")
    for level in levels:
        for rail in rails:
            if rail not in drops[level]:
                report(False, f"{level} {rail}: no figure")
                continue
            percent, millivolts = drops[level][rail]
            report(percent <= arguments.share,
                   f"{level} {rail}: {percent:.3f} % ({millivolts:.3g} mV), at most {arguments.share} %")

    # Add the two levels on each rail
    for rail in rails:
        if not all(rail in drops[level] for level in levels):
            report(False, f"sum on {rail}: a level has no figure")
            continue
        percent = sum(drops[level][rail][0] for level in levels)
        millivolts = sum(drops[level][rail][1] for level in levels)
        report(percent <= arguments.limit,
               f"sum on {rail}: {percent:.3f} % ({millivolts:.3g} mV), at most {arguments.limit} %")

    if failures:
        print(f"IR drop of both levels: FAILED, {failures} failures")
        return 1
    print("IR drop of both levels: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
