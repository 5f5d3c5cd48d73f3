#!/usr/bin/env python3
# ============================================================================
# check_gds.py : hand-off GDS holds its blocks with geometry
# ============================================================================

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def fail(message):
    print(f'check_gds: {message}')
    print('check_gds: FAIL')
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument('gds')
parser.add_argument('--top', required=True)
parser.add_argument('--def', dest='def_file', required=True, help="the level's final DEF")
parser.add_argument('--block', action='append', default=[],
                    help="NAME=DEF, a hardened block and its own final DEF")
parser.add_argument('--cell', action='append', default=[], help='a block or macro that must be placed')
arguments = parser.parse_args()


def components(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'{path} cannot be read: {error}')
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not section:
        fail(f'{path} has no COMPONENTS')
    return Counter(re.findall(r'^\s*-\s+\S+\s+(\S+)', section.group(1), re.M))


# Expected placements, from the DEF of the level and of each block in it
level_masters = components(arguments.def_file)
expected = Counter(level_masters)
for entry in arguments.block:
    block, block_def = entry.split('=', 1)
    for master, count in components(block_def).items():
        expected[master] += count * level_masters[block]

layout = db.Layout()
try:
    layout.read(arguments.gds)
except Exception as error:
    fail(f'{arguments.gds} cannot be read: {error}')

# ----------------------------------------------------------------------------
# Top cell
# ----------------------------------------------------------------------------

top_names = [cell.name for cell in layout.top_cells()]
if top_names != [arguments.top]:
    fail(f'top cells {top_names}, expected only {arguments.top}')
top = layout.cell(arguments.top)

# Placements of every cell below the top, arrays counted in full
placements = {top.cell_index(): 1}
for index in layout.each_cell_top_down():
    for instance in layout.cell(index).each_inst():
        count = placements.get(index, 0) * instance.na * instance.nb if instance.is_regular_array() \
            else placements.get(index, 0)
        placements[instance.cell_index] = placements.get(instance.cell_index, 0) + count


def shape_count(cell):
    cells = [cell.cell_index()] + list(cell.called_cells())
    return sum(layout.cell(index).shapes(layer).size() for index in cells for layer in layout.layer_indexes())


ghosts = [layout.cell(index).name for index in placements if layout.cell(index).is_ghost_cell()]
if ghosts:
    fail(f'{len(ghosts)} cells have no layout: {" ".join(sorted(ghosts)[:10])}')

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

failed = False
print(f'{"cell":<36} {"placed":>7} {"expected":>8} {"shapes":>10}  size (um)')
expected[arguments.top] = 1
for name in [arguments.top] + arguments.cell:
    if not layout.has_cell(name):
        print(f'{name:<36} missing')
        failed = True
        continue
    cell = layout.cell(name)
    placed = placements.get(cell.cell_index(), 0)
    shapes = shape_count(cell)
    box = cell.dbbox()
    wanted = expected[name]
    result = 'ok' if placed == wanted > 0 and shapes > 0 and not box.empty() else 'FAIL'
    failed = failed or result != 'ok'
    print(f'{name:<36} {placed:>7} {wanted:>8} {shapes:>10}  {box.width():.2f} x {box.height():.2f} {result}')

if failed:
    fail('a block is missing, empty or placed a wrong number of times')
print('check_gds: PASS')
