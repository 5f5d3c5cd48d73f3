#!/usr/bin/env python3
# ============================================================================
# check_gds.py : hand-off GDS holds its blocks once, with geometry
# ============================================================================

import argparse
import re
import struct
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
parser.add_argument('--block-gds', action='append', default=[],
                    help="NAME=GDS, a block or macro and its own GDS, which the level must hold unchanged")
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

# ----------------------------------------------------------------------------
# Structures of the file
# ----------------------------------------------------------------------------


# Names as the stream holds them, read before the layout reader, which stops
# at a second definition of a cell
def structure_names(path):
    try:
        data = open(path, 'rb').read()
    except OSError as error:
        fail(f'{path} cannot be read: {error}')
    names = Counter()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from('>HB', data, position)
        if length < 4 or position + length > len(data):
            fail(f'{path} has a broken record at byte {position}')
        if record == 0x06:
            names[data[position + 4:position + length].rstrip(b'\0').decode('ascii', 'replace')] += 1
        if record == 0x04:
            return names
        position += length
    fail(f'{path} ends without ENDLIB')


defined = structure_names(arguments.gds)
twice = sorted(name for name, count in defined.items() if count > 1)
if twice:
    fail(f'{len(twice)} cells are defined more than once in the file: {" ".join(twice[:10])}')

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
# Doubled cells
# ----------------------------------------------------------------------------


# A cell that was merged into a copy of itself holds each shape an even number
# of times (its instances, where it has no shapes). Some kit cells draw a few
# shapes twice on purpose, so only a cell with no single shape left counts. A
# label counts by string and place, since the two SRAM files align theirs
# differently.
def key(layer, shape):
    if shape.is_text():
        return layer, shape.text_string, str(shape.text_trans)
    return layer, str(shape)


def doubled(cell):
    counts = Counter()
    for layer in layout.layer_indexes():
        counts.update(key(layer, shape) for shape in cell.shapes(layer).each())
    if not counts:
        counts.update((instance.cell_index, str(instance.cplx_trans), instance.na, instance.nb,
                       str(instance.a), str(instance.b)) for instance in cell.each_inst())
    return bool(counts) and all(count % 2 == 0 for count in counts.values())


twins = sorted(layout.cell(index).name for index in placements if doubled(layout.cell(index)))
if twins:
    fail(f'{len(twins)} cells hold every shape twice: {" ".join(twins[:10])}')
print(f'check_gds: {len(placements)} cells in {arguments.top}, top included, each defined once and none doubled')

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

# ----------------------------------------------------------------------------
# Blocks against their own GDS
# ----------------------------------------------------------------------------


# Shapes by layer and instances by child name of every cell in a tree
def tree_counts(tree_layout, cell):
    counts = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        member = tree_layout.cell(index)
        shapes = Counter()
        for layer in tree_layout.layer_indexes():
            info = tree_layout.get_info(layer)
            if member.shapes(layer).size():
                shapes[(info.layer, info.datatype)] = member.shapes(layer).size()
        children = Counter(tree_layout.cell(instance.cell_index).name for instance in member.each_inst())
        counts[member.name] = (shapes, children)
    return counts


for entry in arguments.block_gds:
    block, block_gds = entry.split('=', 1)
    own = db.Layout()
    try:
        own.read(block_gds)
    except Exception as error:
        fail(f'{block_gds} cannot be read: {error}')
    if not own.has_cell(block) or not layout.has_cell(block):
        fail(f'{block} is not in both {block_gds} and {arguments.gds}')
    wanted = tree_counts(own, own.cell(block))
    held = tree_counts(layout, layout.cell(block))
    changed = sorted(name for name in wanted.keys() | held.keys() if wanted.get(name) != held.get(name))
    if changed:
        fail(f'{block} differs from its own GDS in {len(changed)} cells: {" ".join(changed[:10])}')
    total = sum(sum(shapes.values()) for shapes, _ in wanted.values())
    print(f'check_gds: {block} holds {len(wanted)} cells and {total} shapes, as in {block_gds}')
print('check_gds: PASS')
