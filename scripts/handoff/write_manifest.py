#!/usr/bin/env python3
# ============================================================================
# write_manifest.py : list of the hand-off views
# ============================================================================

import argparse
import datetime
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {'slow_1p08V_125C_eol': 'max', 'typ_1p20V_25C': 'nominal', 'fast_1p32V_m40C': 'min'}
MODES = ['func', 'shift']
TIMING_CORNERS = ['slow_1p08V_125C_eol', 'fast_1p32V_m40C']

parser = argparse.ArgumentParser()
parser.add_argument('--handoff', required=True)
parser.add_argument('--levels', nargs='+', required=True)
parser.add_argument('--output', required=True)
arguments = parser.parse_args()
handoff = Path(arguments.handoff)

# ----------------------------------------------------------------------------
# Views: name, file below the hand-off folder, target that made it
# ----------------------------------------------------------------------------

views = []
for level in arguments.levels:
    made = f'make LEVEL={level} handoff-views'
    views += [
        (f'{level} GDS', f'{level}/{level}.gds', f'make gds-{level}'),
        (f'{level} GDS check', f'{level}/gds_check.txt', made),
        (f'{level} LEF abstract', f'{level}/{level}.lef', made),
        (f'{level} netlist', f'{level}/{level}.v', made),
        (f'{level} netlist check', f'{level}/netlist_check.txt', made),
        (f'{level} netlist with supplies', f'{level}/{level}.pg.v', made),
    ]
    for rc in ['max', 'min', 'nominal']:
        views.append((f'{level} SPEF {rc} RC', f'{level}/{level}_{rc}.spef', made))
    for corner in CORNERS:
        views.append((f'{level} Liberty {corner}', f'{level}/{level}_{corner}.lib', made))
    for mode in MODES:
        views.append((f'{level} SDC {mode}', f'{level}/{level}.{mode}.sdc', made))
    for mode in MODES:
        for corner in TIMING_CORNERS:
            views.append((f'{level} timing {mode} {corner}', f'{level}/timing/{mode}_{corner}.rpt', made))
    views.append((f'{level} clock trunk audit', f'{level}/clock_trunk_audit.rpt',
                  f'make LEVEL={level} clock-trunk-audit'))
for path in sorted((handoff / 'grade').glob('*')):
    if path.name != 'check_grade.txt':
        views.append((f'grade {path.suffix[1:]}', f'grade/{path.name}', 'make grade'))
views.append(('grade check', 'grade/check_grade.txt', 'make handoff-grade'))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

missing = [file for _, file, _ in views if not (handoff / file).is_file() or (handoff / file).stat().st_size == 0]
if missing:
    for file in missing:
        print(f'handoff: {handoff / file} is missing or empty')
    sys.exit(1)

for level in arguments.levels:
    for corner in CORNERS:
        text = (handoff / level / f'{level}_{corner}.lib').read_text()
        if not re.search(rf'^library \({level}_{corner}\)', text, re.M) or \
                not re.search(rf'^\s*cell \("?{level}"?\)', text, re.M):
            print(f'handoff: {level}_{corner}.lib does not model {level} at {corner}')
            sys.exit(1)

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

commit = subprocess.run(['git', 'rev-parse', 'HEAD'], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(['git', 'status', '--porcelain'], capture_output=True, text=True, check=True).stdout
state = 'clean' if not changes.strip() else f'not clean, {len(changes.splitlines())} changed or new files'
date = datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M:%S UTC')

width = max(len(name) for name, _, _ in views)
file_width = max(len(file) for _, file, _ in views)
lines = [
    'Nishio-FM hand-off views',
    '',
    f'commit   {commit} ({state})',
    f'date     {date}',
    f'folder   {handoff}',
    '',
    f'{"view":<{width}}  {"file":<{file_width}}  {"bytes":>11}  target',
]
for name, file, target in views:
    lines.append(f'{name:<{width}}  {file:<{file_width}}  {(handoff / file).stat().st_size:>11}  {target}')
lines.append('')
for level in arguments.levels:
    result = (handoff / level / 'clock_trunk_audit.result').read_text().strip()
    lines.append(f'clock trunk audit {level}: {result}')
for level in arguments.levels:
    lines.append(f'gds check {level}: {(handoff / level / "gds_check.txt").read_text().splitlines()[-1]}')
for level in arguments.levels:
    lines.append(f'netlist check {level}: {(handoff / level / "netlist_check.txt").read_text().splitlines()[-1]}')
lines.append(f'grade check: {(handoff / "grade" / "check_grade.txt").read_text().splitlines()[-1]}')
Path(arguments.output).write_text('\n'.join(lines) + '\n')
