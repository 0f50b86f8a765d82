#!/usr/bin/env python3
"""Wrapper around a level's timing model"""

import argparse
import csv
import re
import sys

from views import verilog_module_ports

REFERENCE = re.compile(r'\s*-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]')
DELAY = re.compile(r'^(set_(input|output)_delay)\s+(-?[0-9.]+)\s+(.*)$')


def write_wrapper(ports, design, wrapper, path):
    lines = [f'module {wrapper} (' + ', '.join(name for name, *_ in ports) + ');']
    for name, direction, msb, lsb in ports:
        width = '' if msb is None else f'[{msb}:{lsb}] '
        lines.append(f'  {direction} {width}{name};')
    connections = ',\n'.join(f'    .{name}({name})' for name, *_ in ports)
    lines.append(f'  {design} u_model (\n{connections});')
    lines.append('endmodule')
    with open(path, 'w') as file:
        file.write('\n'.join(lines) + '\n')


def read_references(path):
    with open(path) as file:
        return {row['pin']: (float(row['early_ns']), float(row['late_ns']))
                for row in csv.DictReader(file, delimiter='\t')}


def shift_budget(line, references):
    """Count a port budget from the ideal clock edge instead of a register's
    clock arrival, which is added to an input delay and taken from an output
    delay"""
    reference = REFERENCE.search(line)
    if not reference:
        return line
    match = DELAY.match(REFERENCE.sub('', line))
    if not match:
        raise ValueError(f'cannot read the budget in: {line.strip()}')
    command, direction, value, rest = match.groups()
    early, late = references[reference.group(1)]
    late_side = '-max' in rest.split()
    if direction == 'input':
        shifted = float(value) + (late if late_side else early)
    else:
        shifted = float(value) - (early if late_side else late)
    return f'{command} {shifted:.4f} {rest}\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help='simulation netlist of the level')
    parser.add_argument('--design', required=True)
    parser.add_argument('--sdc', required=True, help='the level\'s func constraints as written for the hand-off')
    parser.add_argument('--references', required=True, help='clock arrival at the reference registers')
    parser.add_argument('--out-netlist', required=True)
    parser.add_argument('--out-sdc', required=True)
    args = parser.parse_args()

    wrapper = f'{args.design}_model_wrapper'
    ports = verilog_module_ports(args.netlist, args.design)
    write_wrapper(ports, args.design, wrapper, args.out_netlist)

    # Keep every constraint but the references to the block's own pins. Keep
    # the derates too, because the model's checks hold them but its delay
    # arcs do not.
    references = read_references(args.references)
    kept = 0
    with open(args.sdc) as source, open(args.out_sdc, 'w') as out:
        for line in source:
            if line.startswith('current_design'):
                out.write(f'current_design {wrapper}\n')
                continue
            out.write(shift_budget(line, references))
            kept += 1
    print(f'model wrapper: {wrapper} with {len(ports)} ports, {kept} constraint lines')
    return 0


if __name__ == '__main__':
    sys.exit(main())
