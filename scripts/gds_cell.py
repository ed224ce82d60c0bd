"""Checks that a merged GDS carries a block's layout cell by cell."""
import sys

import klayout.db as db

USAGE = "usage: gds_cell.py MERGED.gds CELL BLOCK.gds"


def shapes(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        text = [str(shape) for shape in cell.shapes(index).each()]
        if text:
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = text
    return found


def instances(layout, cell):
    found = {}
    for instance in cell.each_inst():
        key = (layout.cell(instance.cell_index).name, str(instance.trans))
        found[key] = found.get(key, 0) + 1
    return found


if len(sys.argv) != 4:
    sys.exit(USAGE)
merged_path, name, block_path = sys.argv[1:]
merged = db.Layout()
merged.read(merged_path)
if not merged.has_cell(name):
    sys.exit(f"{merged_path} has no cell {name}")
block = db.Layout()
block.read(block_path)
inside, alone = merged.cell(name), block.top_cell()
if instances(merged, inside) != instances(block, alone):
    sys.exit(f"{name} in {merged_path} places other cells than {block_path}")

# The merge can leave a cell that both files define with its shapes twice, which is reported, not failed.
doubled = []
for index in [alone.cell_index()] + list(alone.called_cells()):
    cell = block.cell(index)
    ours = shapes(block, cell)
    theirs = shapes(merged, inside if cell is alone else merged.cell(cell.name))
    if {key: sorted(set(text)) for key, text in ours.items()} != \
       {key: sorted(set(text)) for key, text in theirs.items()}:
        sys.exit(f"{cell.name} in {merged_path} differs from {block_path}")
    if any(len(text) != len(ours.get(key, [])) for key, text in theirs.items()):
        doubled.append(cell.name)
print(f"{name} in {merged_path}: {len(alone.called_cells()) + 1} cells as in {block_path}; "
      f"{len(doubled)} of them hold some shapes more than once")
