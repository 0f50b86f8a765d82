#!/usr/bin/env python3
"""Scan description of a level"""

import argparse
import csv
import json
import os
import sys

from views import sdc_case_values

TEST_CONTROLS = ('test_mode', 'scan_en')


def read_trace(path):
    """Return {chain: [element]} in scan order, named as in the netlists"""
    chains = {}
    with open(path) as file:
        rows = csv.reader((line for line in file if not line.startswith('#')), delimiter='\t')
        for chain, kind, name, pin, clock, inversions in rows:
            chains.setdefault(int(chain), []).append(
                {'kind': kind, 'name': name.replace('\\', ''), 'pin': pin, 'clock': clock, 'inversions': inversions})
    return chains


def read_flow_report(path):
    """Return {chain: [(clock, [flop, ...])]} from the flow's stitching report"""
    parts = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == 'chain':
                part = (words[2], [])
                parts.setdefault(int(words[1]), []).append(part)
            else:
                part[1].append(words[0].replace('\\', ''))
    return parts


def describe(chain, elements, partitions, problems):
    """Build one chain's entry, with its flops in runs of one clock"""
    segments = []
    length = 0
    for element in elements:
        kind = element['kind']
        if kind == 'error':
            problems.append(f'chain {chain}: {element["name"]} {element["inversions"]}')
        elif kind == 'flop':
            if segments and segments[-1]['kind'] == 'flops' and segments[-1]['clock'] == element['clock']:
                segments[-1]['cells'].append(element['name'])
            else:
                segments.append({'kind': 'flops', 'clock': element['clock'], 'cells': [element['name']]})
            length += 1
        elif kind == 'latch':
            segments.append({'kind': 'lockup_latch', 'instance': element['name'], 'clock': element['clock']})
        elif kind == 'partition':
            inner = int(element['pin'].split('[')[1].rstrip(']'))
            inner_chain = partitions.get(inner)
            if inner_chain is None:
                problems.append(f'chain {chain}: no description of the partition chain on {element["pin"]}')
                inner_length = 0
            else:
                inner_length = inner_chain['length']
                if element['clock'] not in inner_chain['clocks']:
                    problems.append(f'chain {chain}: {element["name"]} is clocked by {element["clock"]}, '
                                    f'its chain {inner} by {", ".join(inner_chain["clocks"])}')
            segments.append({'kind': 'partition', 'instance': element['name'], 'chain': inner,
                             'clock': element['clock'], 'length': inner_length})
            length += inner_length
    ends = [element for element in elements if element['kind'] == 'port']
    scan_out = ends[0]['name'] if ends else None
    if scan_out != f'scan_out[{chain}]':
        problems.append(f'chain {chain} ends on {scan_out or "no port"}, not on scan_out[{chain}]')
    segments = [{'kind': 'flops', 'clock': segment['clock'], 'length': len(segment['cells']),
                 'cells': segment['cells']} if segment['kind'] == 'flops' else segment for segment in segments]
    clocks = []
    for segment in segments:
        if segment['kind'] != 'lockup_latch' and segment['clock'] not in clocks:
            clocks.append(segment['clock'])
    return {
        'chain': chain,
        'scan_in': f'scan_in[{chain}]',
        'scan_out': scan_out,
        'length': length,
        'clocks': clocks,
        'lockup_latches': [segment['instance'] for segment in segments if segment['kind'] == 'lockup_latch'],
        'inverting': bool(ends) and int(ends[0]['inversions']) % 2 == 1,
        'segments': segments,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', required=True)
    parser.add_argument('--trace', required=True, help='chains traced in the final database')
    parser.add_argument('--mode', action='append', default=[], metavar='NAME=SDC',
                        help='a mode and its constraints, for the values of the test controls')
    parser.add_argument('--flow-report', help='stitching report of the flow, to compare with')
    parser.add_argument('--partition', help='scan description of the partitions')
    parser.add_argument('--source', default='', help='database the trace was taken from')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    print(f'Scan description of {args.design}')
    problems = []

    # Read the test controls of each mode
    modes = {}
    for entry in args.mode:
        name, path = entry.split('=', 1)
        values = sdc_case_values(path)
        modes[name] = {control: values.get(control) for control in TEST_CONTROLS}
        unset = [control for control in TEST_CONTROLS if modes[name][control] is None]
        if unset:
            problems.append(f'mode {name}: no set_case_analysis on {", ".join(unset)} in {path}')
        print(f'  mode {name}: ' + ', '.join(f'{control} {value}' for control, value in modes[name].items()))

    # Read the partitions' own chains
    partitions = {}
    partition_design = None
    if args.partition:
        with open(args.partition) as file:
            description = json.load(file)
        partition_design = description['design']
        partitions = {chain['chain']: chain for chain in description['chains']}

    # Describe each chain of the trace
    trace = read_trace(args.trace)
    chains = [describe(chain, trace[chain], partitions, problems) for chain in sorted(trace)]
    for chain in chains:
        parts = []
        for segment in chain['segments']:
            if segment['kind'] == 'flops':
                parts.append(f'{segment["length"]} {segment["clock"]} flops')
            elif segment['kind'] == 'partition':
                parts.append(f'{segment["instance"]} chain {segment["chain"]} ({segment["length"]})')
            else:
                parts.append(f'lockup latch {segment["instance"]}')
        print(f'  chain {chain["chain"]:2}: {chain["length"]:4} flops, {chain["scan_in"]} to {chain["scan_out"]}: '
              + ', '.join(parts))
    if not chains:
        problems.append('no scan chain found')

    # Compare the flops of each chain, in order, with the flow's report
    if args.flow_report:
        if not os.path.exists(args.flow_report):
            problems.append(f'no flow report {args.flow_report}')
        else:
            reported = read_flow_report(args.flow_report)
            by_number = {chain['chain']: chain for chain in chains}
            agreed = 0
            for number, parts in sorted(reported.items()):
                ours = [(segment['clock'], segment['cells']) for segment in by_number.get(number, {}).get('segments', [])
                        if segment['kind'] == 'flops']
                if ours != parts:
                    problems.append(f'chain {number} differs from the flow report '
                                    f'({" and ".join(f"{len(cells)} {clock}" for clock, cells in parts)} there, '
                                    f'{" and ".join(f"{len(cells)} {clock}" for clock, cells in ours)} here)')
                else:
                    agreed += 1
            print(f'  {agreed} of {len(reported)} chains of the flow report agree flop by flop')

    description = {
        'design': args.design,
        'generated_by': 'scripts/handoff/scan_description.py',
        'source': args.source,
        'partition': partition_design,
        'test_controls': list(TEST_CONTROLS),
        'modes': modes,
        'chains': chains,
    }
    with open(args.out, 'w') as file:
        json.dump(description, file, indent=1)
        file.write('\n')

    for problem in problems:
        print(f'  FAIL  {problem}')
    if problems:
        print(f'Scan description of {args.design}: FAILED, {len(problems)} problems')
        return 1
    print(f'Scan description of {args.design}: {len(chains)} chains, '
          f'{sum(len(chain["lockup_latches"]) for chain in chains)} lockup latches, wrote {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
