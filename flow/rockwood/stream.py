import os
import re
import sys

import klayout.db as db

top_name = os.environ["STREAM_TOP"]
allowed_empty = re.compile(os.environ.get("STREAM_EMPTY", "^$"))
blocks = dict(entry.split("=", 1) for entry in os.environ.get("STREAM_BLOCKS", "").split())

# layer map and DEF options of the platform, with the LEF files given in full, because the
# technology file names its LEF relative to the DEF's folder and vias go missing otherwise
technology = db.Technology()
technology.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["STREAM_LEFS"].split()]

layout = db.Layout()
layout.read(os.environ["STREAM_DEF"], options)
top = layout.cell(top_name)

# the cells' LEF views give way to their layouts, vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["STREAM_CELLS"].split():
    layout.read(path)


# a hardened block's own GDS fills its abstract; its kit cells and vias are the ones already
# read under the same names, and only what the top lacks is copied
def copy_child(source_cell):
    if layout.has_cell(source_cell.name):
        target = layout.cell(source_cell.name)
        if not target.is_empty() or source_cell.is_empty():
            return target.cell_index()
    else:
        target = layout.create_cell(source_cell.name)
    fill_cell(target, source_cell)
    return target.cell_index()


def fill_cell(target, source_cell):
    source_layout = source_cell.layout()
    for index in source_layout.layer_indexes():
        shapes = source_cell.shapes(index)
        if not shapes.is_empty():
            target.shapes(layout.layer(source_layout.get_info(index))).insert(shapes)
    for instance in source_cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = copy_child(instance.cell)
        target.insert(array)


for name, path in blocks.items():
    block_layout = db.Layout()
    block_layout.read(path)
    block_top = block_layout.cell(name)
    if block_top is None or not layout.has_cell(name):
        print(f"error: block {name} is missing from {path} or from the DEF")
        sys.exit(1)
    if abs(block_layout.dbu - layout.dbu) > 1e-12:
        print(f"error: {path} has a database unit of {block_layout.dbu}, the top {layout.dbu}")
        sys.exit(1)
    target = layout.cell(name)
    target.clear()
    fill_cell(target, block_top)
    print(f"block {name} from {path}: {block_top.child_cells()} child cells")

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.name == top_name:
        continue
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"empty cell {cell.name}: the kit has no layout for it")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

# without the library's write time, so that a rebuild from the same database gives the same file
saving = db.SaveLayoutOptions()
saving.gds2_write_timestamps = False
merged.write(os.environ["STREAM_OUT"], saving)
print(f"wrote {os.environ['STREAM_OUT']}: {sum(1 for _ in merged.each_cell())} cells")
sys.exit(1 if errors else 0)
