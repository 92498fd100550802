import sys

import klayout.db as db

path, top_name, block_name, copies = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
layout = db.Layout()
layout.read(path)
top = layout.cell(top_name)
block = layout.cell(block_name)
if top is None or block is None:
    sys.exit(f"FAIL {path}: no cell {top_name if top is None else block_name}")

# each copy of the block holds its own layout, not the empty abstract of the LEF
placed = sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index())
shapes = sum(not block.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes())
print(f"{path}: {placed} copies of {block_name}, {block.child_cells()} child cells, shapes on {shapes} layers")
if placed != copies or block.child_cells() == 0 or shapes == 0:
    sys.exit(f"FAIL {path}: {block_name} is not merged as {copies} full copies")
