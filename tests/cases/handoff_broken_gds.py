#!/usr/bin/env python3
"""Partition GDS copy with its top cell renamed, one cell emptied and a TopMetal2 shape."""

import sys

import klayout.db as db

source, out = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Empty the first standard cell under the top
victim = next(layout.cell(index) for index in sorted(top.called_cells())
              if layout.cell(index).name.startswith('sg13g2_'))
victim.clear_shapes()
victim.clear_insts()

# Draw on TopMetal2, which the block leaves to the chip
metal = layout.layer(134, 0)
top.shapes(metal).insert(db.Box(0, 0, 10000, 10000))

top.name = top.name + '_copy'
layout.write(out)
print(f'bad case: {out} with top cell {top.name}, {victim.name} emptied and a TopMetal2 box')
