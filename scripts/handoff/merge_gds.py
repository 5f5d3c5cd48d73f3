#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : block layouts into a level's streamed GDS
# ============================================================================

import argparse
import sys
from collections import Counter

import klayout.db as db


def fail(message):
    print(f'merge_gds: {message}')
    print('merge_gds: FAIL')
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument('level_gds', help="the platform's stream of the level, with every block cell empty")
parser.add_argument('block_gds', nargs='+', help="a block's own GDS, whose top cell is that block")
parser.add_argument('--top', required=True)
parser.add_argument('--output', required=True)
arguments = parser.parse_args()


def read(path, layout=None, options=None):
    layout = layout if layout is not None else db.Layout()
    try:
        if options is None:
            layout.read(path)
        else:
            layout.read(path, options)
    except Exception as error:
        fail(f'{path} cannot be read: {error}')
    return layout


# Own shapes by layer and own instances by child name, not the cells below.
# A label counts by its string and place alone, since the kit's two SRAM files
# draw the same labels with different alignment.
def content(layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        texts = sorted((text.string, str(text.trans)) for text in db.Texts(shapes).each())
        layers[(info.layer, info.datatype)] = (shapes.size(), db.Region(shapes), texts)
    instances = Counter((layout.cell(instance.cell_index).name, str(instance.cplx_trans),
                         instance.na, instance.nb, str(instance.a), str(instance.b))
                        for instance in cell.each_inst())
    return layers, instances


def same(first_layout, first, second_layout, second):
    first_layers, first_instances = content(first_layout, first)
    second_layers, second_instances = content(second_layout, second)
    if first_layers.keys() != second_layers.keys() or first_instances != second_instances:
        return False
    for key, (count, region, texts) in first_layers.items():
        other_count, other_region, other_texts = second_layers[key]
        if count != other_count or texts != other_texts or not (region ^ other_region).is_empty():
            return False
    return True


layout = read(arguments.level_gds)
if not layout.has_cell(arguments.top):
    fail(f'{arguments.level_gds} has no cell {arguments.top}')

# A cell that is already defined keeps its layout, and a later copy of it must
# be identical. Adding both copies, as a plain read does, draws every shape
# twice.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

for path in arguments.block_gds:
    source = read(path)
    if source.dbu != layout.dbu:
        fail(f'{path} has a database unit of {source.dbu} um against {layout.dbu} um')

    # Only an empty placeholder is filled, so it is marked as a ghost cell.
    blocks = [cell.name for cell in source.top_cells()]
    for name in blocks:
        if not layout.has_cell(name):
            fail(f'{name}, the top cell of {path}, is not in {arguments.level_gds}')
        placeholder = layout.cell(name)
        if not placeholder.is_empty():
            fail(f'{name} already has layout in {arguments.level_gds}')
        placeholder.ghost_cell = True

    defined = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()}
    read(path, layout, options)

    for name in blocks:
        if layout.cell(name).is_ghost_cell() or layout.cell(name).is_empty():
            fail(f'{name} was not filled from {path}')

    shared = [cell.name for cell in source.each_cell() if cell.name in defined]
    differing = [name for name in shared if not same(source, source.cell(name), layout, layout.cell(name))]
    if differing:
        fail(f'{len(differing)} cells of {path} differ from the cells of that name already merged: '
             f'{" ".join(sorted(differing)[:10])}')
    print(f'merge_gds: {" ".join(blocks)} from {path}, {source.cells()} cells, '
          f'{len(shared)} of them already merged and identical, kept once')

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

top_names = [cell.name for cell in layout.top_cells()]
if top_names != [arguments.top]:
    fail(f'top cells {top_names}, expected only {arguments.top}')
writer = db.SaveLayoutOptions()
writer.format = 'GDS2'
layout.write(arguments.output, writer)
top = layout.cell(arguments.top)
print(f'merge_gds: {arguments.output} holds {len(top.called_cells()) + 1} cells')
