#!/usr/bin/env python3
# ============================================================================
# make_case.py : small GDS and DEF for the hand-off GDS check
# ============================================================================

import argparse
import struct
from pathlib import Path

import klayout.db as db

CASES = ['good', 'empty_macro', 'unplaced_macro', 'missing_block', 'extra_top', 'doubled_macro',
         'macro_defined_twice', 'changed_block']

parser = argparse.ArgumentParser()
parser.add_argument('case', choices=CASES)
parser.add_argument('output')
arguments = parser.parse_args()
output = Path(arguments.output)
output.mkdir(parents=True, exist_ok=True)


# Two macro_a in block_a, and block_a twice in the top
def build(case):
    layout = db.Layout()
    layout.dbu = 0.001
    metal = layout.layer(8, 0)
    label = layout.layer(8, 25)

    top = layout.create_cell('top_a')
    top.shapes(metal).insert(db.Box(0, 0, 100000, 30000))
    if case == 'missing_block':
        return layout

    # The platform's merge adds a second copy of a cell to the first.
    macro = layout.create_cell('macro_a')
    copies = {'empty_macro': 0, 'doubled_macro': 2}.get(case, 1)
    for _ in range(copies):
        macro.shapes(metal).insert(db.Box(0, 0, 10000, 5000))
        macro.shapes(metal).insert(db.Box(2000, 0, 3000, 8000))
        macro.shapes(label).insert(db.Text('A', db.Trans(2500, 2500)))

    block = layout.create_cell('block_a')
    block.shapes(metal).insert(db.Box(0, 0, 40000, 20000))
    if case == 'changed_block':
        block.shapes(metal).insert(db.Box(0, 0, 1000, 1000))
    block.insert(db.CellInstArray(macro.cell_index(), db.Trans(1000, 1000)))
    if case != 'unplaced_macro':
        block.insert(db.CellInstArray(macro.cell_index(), db.Trans(1000, 10000)))

    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(50000, 0)))
    if case == 'extra_top':
        layout.create_cell('stray').shapes(metal).insert(db.Box(0, 0, 1000, 1000))
    return layout


# The records of one structure, from BGNSTR to ENDSTR
def structure(data, name):
    position = 0
    start = None
    wanted = False
    while position < len(data):
        length, record = struct.unpack_from('>HB', data, position)
        if record == 0x05:
            start, wanted = position, False
        elif record == 0x06:
            wanted = data[position + 4:position + length].rstrip(b'\0').decode() == name
        elif record == 0x07 and wanted:
            return start, position + length
        position += length
    raise SystemExit(f'make_case: no structure {name}')


case_gds = output / f'{arguments.case}.gds'
build(arguments.case).write(str(case_gds))

# A second definition of macro_a, written straight into the stream
if arguments.case == 'macro_defined_twice':
    data = case_gds.read_bytes()
    start, end = structure(data, 'macro_a')
    case_gds.write_bytes(data[:end] + data[start:end] + data[end:])

# The block's own GDS, as the block's level streams it
block_layout = build('good')
writer = db.SaveLayoutOptions()
writer.format = 'GDS2'
writer.select_cell(block_layout.cell('block_a').cell_index())
block_layout.write(str(output / 'block_a.gds'), writer)

# Both DEFs as the flow writes them, whatever the layout holds
(output / 'top_a.def').write_text(
    'DESIGN top_a ;\nCOMPONENTS 2 ;\n'
    '    - u_block0 block_a + FIXED ( 0 0 ) N ;\n'
    '    - u_block1 block_a + FIXED ( 50000 0 ) N ;\n'
    'END COMPONENTS\nEND DESIGN\n')
(output / 'block_a.def').write_text(
    'DESIGN block_a ;\nCOMPONENTS 2 ;\n'
    '    - u_macro0 macro_a + FIXED ( 1000 1000 ) N ;\n'
    '    - u_macro1 macro_a + FIXED ( 1000 10000 ) N ;\n'
    'END COMPONENTS\nEND DESIGN\n')
