#!/usr/bin/env python3
# ============================================================================
# compare_netlist.py : hand-off netlist against sign-off's simulated one
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f'compare_netlist: {message}')
    print('compare_netlist: FAIL')
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_bytes()
    except OSError as error:
        fail(f'{path} cannot be read: {error}')


parser = argparse.ArgumentParser()
parser.add_argument('netlist', help='the hand-off netlist')
parser.add_argument('--signoff', required=True, help="the level's sign-off folder (build/signoff/LEVEL)")
arguments = parser.parse_args()
signoff = Path(arguments.signoff)

# ----------------------------------------------------------------------------
# Netlist that the gate simulation read
# ----------------------------------------------------------------------------

# The command names the folders of the machine that ran sign-off, so the
# netlist is found by its place in the run's folder.
command_file = signoff / 'gatesim' / 'final' / 'flatten.log.cmd'
command = read(command_file).decode(errors='replace')
match = re.match(r'cd (\S+)/gatesim/final && yosys .*?read_verilog "([^"]+)"', command)
if not match:
    fail(f'{command_file} is not a Yosys command that reads a netlist in its run folder')
run_folder, netlist_read = match.groups()
if not netlist_read.startswith(run_folder + '/'):
    fail(f'gatesim read {netlist_read}, outside its run folder {run_folder}')
simulated = signoff / netlist_read[len(run_folder) + 1:]

# ----------------------------------------------------------------------------
# Gate simulation result
# ----------------------------------------------------------------------------

report_file = signoff / 'report.json'
try:
    gatesim = json.loads(read(report_file))['checks']['gatesim']
    status = gatesim['status']
    runs = [item for item in gatesim['items'] if item['name'].startswith('final/')]
except (ValueError, KeyError, TypeError) as error:
    fail(f'{report_file} has no gatesim check with items: {error}')
passed = [item for item in runs if item['status'] == 'pass']
if status != 'pass' or not runs or len(passed) != len(runs):
    fail(f'gatesim is {status}, {len(passed)} of {len(runs)} runs on the final netlist passed')
print(f'compare_netlist: gatesim {status}, {len(passed)} of {len(runs)} runs on {simulated} passed')

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

handed = read(arguments.netlist)
reference = read(simulated)
if not handed or not reference:
    fail(f'{arguments.netlist} or {simulated} is empty')
for name, data in ((arguments.netlist, handed), (simulated, reference)):
    print(f'compare_netlist: {name}  {len(data.splitlines())} lines  sha256 {hashlib.sha256(data).hexdigest()}')

if handed != reference:
    handed_lines = handed.decode(errors='replace').splitlines()
    reference_lines = reference.decode(errors='replace').splitlines()
    number = next((index for index, pair in enumerate(zip(handed_lines, reference_lines)) if pair[0] != pair[1]),
                  min(len(handed_lines), len(reference_lines)))
    handed_line = handed_lines[number] if number < len(handed_lines) else '(end of file)'
    reference_line = reference_lines[number] if number < len(reference_lines) else '(end of file)'
    print(f'compare_netlist: hand-off   line {number + 1}: {handed_line.strip()}')
    print(f'compare_netlist: simulated  line {number + 1}: {reference_line.strip()}')
    fail(f'{arguments.netlist} differs from {simulated} from line {number + 1}')
print('compare_netlist: PASS')
