#!/usr/bin/env python3
"""Timing model against the routed block"""

import argparse
import csv
import fnmatch
import sys

# Port groups by level, in the order in which they are matched
GROUPS = {
    'tinamou_nvc': [
        ('asynchronous', ['power_fail', 'ch*_rb_n*', 'rst_n', 'axil_rst_n']),
        ('stream', ['s_axis_*', 'm_axis_*']),
        ('channel', ['ch0_*', 'ch1_*', 'ch2_*', 'ch3_*']),
        ('register', ['s_axil_*', 'irq']),
        ('scan', ['scan_*', 'test_mode']),
    ],
    'nvc_channel': [
        ('asynchronous', ['nand_rb_n*', 'rst_n', 'rst_clear_n']),
        ('top-facing', ['cmd_*', 'dump_*', 'rd_*', 'loc_*', 'peak_clear', 'ppb_log2*', 'rsp_*', 'syn_*',
                        'fill_peak*']),
        ('nand', ['nand_*']),
        ('scan', ['scan_*', 'test_mode']),
    ],
}

# Report the asynchronous inputs without judging them. Their paths are
# bounded inside the block by set_max_delay -ignore_clock_latency, which the
# block's own sign-off checks, and a model counts every check from its clock
# pin, so it reads them optimistic by the clock's insertion delay.
REPORTED_ONLY = {'asynchronous'}


def read_slacks(path):
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter='\t'))
    slacks = {}
    for row in rows:
        slacks[row['port']] = {
            'direction': row['direction'],
            'setup': None if row['setup_ns'] == 'none' else float(row['setup_ns']),
            'hold': None if row['hold_ns'] == 'none' else float(row['hold_ns']),
        }
    return slacks


def group_of(level, port):
    base = port.split('[')[0]
    for name, patterns in GROUPS[level]:
        if any(fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return 'other'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True, choices=sorted(GROUPS))
    parser.add_argument('--corner', required=True)
    parser.add_argument('--block', required=True, help='port slacks of the routed block')
    parser.add_argument('--model', required=True, help='port slacks of the model in its wrapper')
    parser.add_argument('--tolerance', type=float, required=True,
                        help='ns by which the model may read more optimistic than the block')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    print(f'Model against block: {args.level} at {args.corner}, tolerance {args.tolerance * 1000:.0f} ps')
    block = read_slacks(args.block)
    model = read_slacks(args.model)
    failures = []

    # Match the ports
    missing = sorted(set(block) - set(model))
    extra = sorted(set(model) - set(block))
    if missing or extra:
        failures.append(f'ports differ: {len(missing)} only in the block ({", ".join(missing[:3])}), '
                        f'{len(extra)} only in the model ({", ".join(extra[:3])})')

    # Compare each port's worst setup and hold slack. A positive difference
    # means that the model reads more slack than the block.
    rows = []
    for port in sorted(set(block) & set(model)):
        group = group_of(args.level, port)
        for check in ('setup', 'hold'):
            ours = block[port][check]
            theirs = model[port][check]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                if group not in REPORTED_ONLY:
                    where = 'the model' if ours is None else 'the block'
                    failures.append(f'{port} {check}: timed only in {where}')
                continue
            rows.append((group, port, block[port]['direction'], check, ours, theirs, theirs - ours))

    # Sum up by group, direction and check
    summary = {}
    for group, port, direction, check, ours, theirs, difference in rows:
        key = (group, direction, check)
        entry = summary.setdefault(key, {'count': 0, 'block': ours, 'model': theirs,
                                         'worst': difference, 'port': port})
        entry['count'] += 1
        entry['block'] = min(entry['block'], ours)
        entry['model'] = min(entry['model'], theirs)
        if difference > entry['worst']:
            entry['worst'] = difference
            entry['port'] = port

    lines = [f'# Model against block, {args.level} at {args.corner}',
             f'# difference = model slack - block slack (ns); positive reads optimistic; tolerance {args.tolerance:.3f} ns',
             'group\tdirection\tcheck\tports\tblock_worst_ns\tmodel_worst_ns\tlargest_difference_ns\tat_port\tjudged']
    for key in sorted(summary):
        group, direction, check = key
        entry = summary[key]
        judged = 'no' if group in REPORTED_ONLY else 'yes'
        lines.append(f'{group}\t{direction}\t{check}\t{entry["count"]}\t{entry["block"]:.4f}\t'
                     f'{entry["model"]:.4f}\t{entry["worst"]:+.4f}\t{entry["port"]}\t{judged}')
        verdict = 'note' if group in REPORTED_ONLY else 'pass'
        if group not in REPORTED_ONLY and entry['worst'] > args.tolerance:
            verdict = 'FAIL'
            failures.append(f'{group} {direction} {check}: model reads {entry["worst"] * 1000:.1f} ps optimistic '
                            f'at {entry["port"]}')
        print(f'  {verdict:4}  {group:12} {direction:6} {check:5} {entry["count"]:4} ports  '
              f'block {entry["block"]:7.3f} ns  model {entry["model"]:7.3f} ns  '
              f'largest difference {entry["worst"] * 1000:+7.1f} ps at {entry["port"]}')
    lines.append('')
    lines.append('port\tgroup\tdirection\tcheck\tblock_ns\tmodel_ns\tdifference_ns')
    for group, port, direction, check, ours, theirs, difference in rows:
        lines.append(f'{port}\t{group}\t{direction}\t{check}\t{ours:.4f}\t{theirs:.4f}\t{difference:+.4f}')
    with open(args.report, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    print(f'  report in {args.report}')

    for failure in failures:
        print(f'  FAIL  {failure}')
    if failures:
        print(f'MODEL TIMING FAIL: {args.level} at {args.corner}, {len(failures)} failures')
        return 1
    print(f'MODEL TIMING PASS: {args.level} at {args.corner}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
