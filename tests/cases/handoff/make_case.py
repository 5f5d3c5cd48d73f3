#!/usr/bin/env python3
# ============================================================================
# make_case.py : small GDS and DEF for the hand-off GDS check
# ============================================================================

import argparse
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument('case', choices=['good', 'empty_macro', 'unplaced_macro', 'missing_block', 'extra_top'])
parser.add_argument('output')
arguments = parser.parse_args()
output = Path(arguments.output)
output.mkdir(parents=True, exist_ok=True)

# Two macro_a in block_a, and block_a twice in the top
layout = db.Layout()
layout.dbu = 0.001
metal = layout.layer(8, 0)

macro = layout.create_cell('macro_a')
if arguments.case != 'empty_macro':
    macro.shapes(metal).insert(db.Box(0, 0, 10000, 5000))

block = layout.create_cell('block_a')
block.shapes(metal).insert(db.Box(0, 0, 40000, 20000))
block.insert(db.CellInstArray(macro.cell_index(), db.Trans(1000, 1000)))
if arguments.case != 'unplaced_macro':
    block.insert(db.CellInstArray(macro.cell_index(), db.Trans(1000, 10000)))

top = layout.create_cell('top_a')
top.shapes(metal).insert(db.Box(0, 0, 100000, 30000))
if arguments.case != 'missing_block':
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(50000, 0)))
if arguments.case == 'extra_top':
    layout.create_cell('stray').shapes(metal).insert(db.Box(0, 0, 1000, 1000))

layout.write(str(output / f'{arguments.case}.gds'))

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
