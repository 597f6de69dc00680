#!/usr/bin/env python3
"""Copy of a block GDS with one standard cell that the parent also holds redrawn."""

import sys

import klayout.db as db

block_path, parent_path, out_path = sys.argv[1:4]

block = db.Layout()
block.read(block_path)
parent = db.Layout()
parent.read(parent_path)
shared = sorted(cell.name for cell in block.each_cell() if "_ASAP7_75t_" in cell.name and parent.has_cell(cell.name))
if not shared:
    sys.exit(f"no standard cell of {block_path} is also in {parent_path}")

# Move one M1 shape by one M1 pitch (36 nm)
name = shared[0]
metal1 = block.find_layer(19, 0)
cell = block.cell(name)
shape = next(iter(cell.shapes(metal1).each()))
shape.transform(db.Trans(int(0.036 / block.dbu), 0))
block.write(out_path)
print(f"{out_path}: {name} redrawn, one M1 shape moved by 36 nm")
