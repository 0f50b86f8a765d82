#!/usr/bin/env python3
"""Top-level model copy whose setup check on s_axis_tdata[0] is 0.5 ns too small."""

import re
import sys

PIN = 's_axis_tdata[0]'
SHIFT_NS = 0.5

source, out = sys.argv[1:3]
with open(source) as file:
    text = file.read()

# Find the pin's group, then its setup check
start = text.find(f'pin("{PIN}")')
if start < 0:
    sys.exit(f'bad case: no pin {PIN} in {source}')
end = text.find('pin(', start + 1)
setup = text.find('timing_type : setup_rising;', start, end)
if setup < 0:
    sys.exit(f'bad case: {PIN} has no setup check in {source}')
check_end = text.find('timing()', setup)
if check_end < 0 or check_end > end:
    check_end = end


# Lower every value of the check's tables
def lower(match):
    numbers = [f'{float(value) - SHIFT_NS:.5f}' for value in match.group(1).split(',')]
    return '"' + ','.join(numbers) + '"'


changed = re.sub(r'"(-?[0-9.]+(?:,-?[0-9.]+)*)"', lower, text[setup:check_end])
if changed == text[setup:check_end]:
    sys.exit(f'bad case: no table found in the setup check of {PIN}')
with open(out, 'w') as file:
    file.write(text[:setup] + changed + text[check_end:])
print(f'bad case: {out} with the setup check of {PIN} {SHIFT_NS} ns too small')
