"""Checks that a merged GDS carries a block's layout as it is and defines every cell once."""
import hashlib
import sys
from collections import Counter

import klayout.db as db

USAGE = "usage: gds_cell.py MERGED.gds CELL BLOCK.gds LIBRARY.gds..."


def placement(instance):
    return f"{instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}"


def shapes(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        text = sorted(str(shape) for shape in cell.shapes(index).each())
        if text:
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = text
    return found


# A digest of a cell and everything below it, blind to cell names, so that a renamed copy still matches
def digests(layout, top):
    found = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        children = sorted(f"{found[instance.cell_index]} {placement(instance)}" for instance in cell.each_inst())
        text = repr(sorted(shapes(layout, cell).items())) + repr(children)
        found[index] = hashlib.sha256(text.encode()).hexdigest()
    return found


if len(sys.argv) < 5:
    sys.exit(USAGE)
merged_path, name, block_path = sys.argv[1:4]
merged = db.Layout()
merged.read(merged_path)
block = db.Layout()
block.read(block_path)
if not merged.has_cell(name):
    sys.exit(f"{merged_path} has no cell {name}")
failures = []

# Cells of the kit's libraries, shape for shape
library_cells = set()
for library_path in sys.argv[4:]:
    library = db.Layout()
    library.read(library_path)
    for cell in library.each_cell():
        if merged.has_cell(cell.name) and cell.name not in library_cells:
            library_cells.add(cell.name)
            if shapes(merged, merged.cell(cell.name)) != shapes(library, cell):
                failures.append(f"{cell.name} holds other shapes than in {library_path}")

# Every other cell, the level's own included, holds no shape twice on a layer
for cell in merged.each_cell():
    if cell.name in library_cells:
        continue
    repeated = sum(count - 1 for text in shapes(merged, cell).values() for count in Counter(text).values())
    if repeated:
        failures.append(f"{cell.name} holds {repeated} shapes more than once")

# The block, down to its leaves
inside = digests(merged, merged.cell(name))[merged.cell(name).cell_index()]
alone = digests(block, block.top_cell())[block.top_cell().cell_index()]
if inside != alone:
    failures.append(f"{name} in {merged_path} differs from {block_path}")

for failure in failures[:20]:
    print(failure)
if failures:
    sys.exit(f"{merged_path}: {len(failures)} cells fail")
print(f"{merged_path}: {merged.cells()} cells, each defined once; {len(library_cells)} of them equal the kit's; "
      f"{name} with its {len(block.top_cell().called_cells())} cells equals {block_path}")
