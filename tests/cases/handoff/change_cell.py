#!/usr/bin/env python3
# ============================================================================
# change_cell.py : netlist with one cell's drive strength changed
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('netlist')
parser.add_argument('output')
arguments = parser.parse_args()

try:
    lines = open(arguments.netlist).read().splitlines(keepends=True)
except OSError as error:
    sys.exit(f'change_cell: {arguments.netlist} cannot be read: {error}')

# The first instance of a kit cell with a drive suffix, sg13g2_buf_1 to
# sg13g2_buf_2 for example
for number, line in enumerate(lines):
    match = re.match(r'(\s*sg13g2_\w+?)_(\d+)(\s+\S+\s*\()', line)
    if match:
        drive = '2' if match.group(2) == '1' else '1'
        lines[number] = f'{match.group(1)}_{drive}{match.group(3)}{line[match.end():]}'
        print(f'change_cell: line {number + 1}, {match.group(1).strip()}_{match.group(2)} '
              f'changed to {match.group(1).strip()}_{drive}')
        break
else:
    sys.exit(f'change_cell: {arguments.netlist} has no kit cell with a drive strength')

open(arguments.output, 'w').write(''.join(lines))
