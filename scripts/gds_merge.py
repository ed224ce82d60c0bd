"""Puts a hardened block's layout into the empty cell of the same name in a level's GDS.

Every cell ends up defined once. A cell of the block that the level already defines with the same
shapes (a standard cell or a via) is placed as the level's copy; one with other shapes is renamed.
"""
import sys

import klayout.db as db

USAGE = "usage: gds_merge.py LEVEL.gds CELL BLOCK.gds OUT.gds"


def placement(instance):
    return f"{instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}"


def content(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        text = sorted(str(shape) for shape in cell.shapes(index).each())
        if text:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = text
    instances = sorted((layout.cell(instance.cell_index).name, placement(instance))
                       for instance in cell.each_inst())
    return shapes, instances


def fill(target, source, layers, cell_map):
    target.copy_shapes(source, layers)
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = cell_map[instance.cell_index]
        target.insert(array)


if len(sys.argv) != 5:
    sys.exit(USAGE)
level_path, name, block_path, out_path = sys.argv[1:]

level = db.Layout()
level.read(level_path)
block = db.Layout()
block.read(block_path)
if level.dbu != block.dbu:
    sys.exit(f"{block_path} has a database unit of {block.dbu}, {level_path} of {level.dbu}")
if len(block.top_cells()) != 1 or block.top_cell().name != name:
    sys.exit(f"{block_path} must hold the one top cell {name}")
if not level.has_cell(name):
    sys.exit(f"{level_path} has no cell {name}")
slot = level.cell(name)
if not slot.is_empty():
    sys.exit(f"{name} in {level_path} already holds a layout")

layers = db.LayerMapping()
layers.create_full(level, block)

# Below the block's top cell, leaves first, so that a cell's children are mapped before it
top = block.top_cell()
below = set(top.called_cells())
cell_map = {}
kept = renamed = added = 0
for index in block.each_cell_bottom_up():
    if index not in below:
        continue
    cell = block.cell(index)
    if level.has_cell(cell.name):
        ours = level.cell(cell.name)
        if content(block, cell) == content(level, ours):
            cell_map[index] = ours.cell_index()
            kept += 1
            continue
        new_name = f"{name}_{cell.name}"
        if level.has_cell(new_name):
            sys.exit(f"{cell.name} differs between the files and {new_name} is taken")
        renamed += 1
    else:
        new_name = cell.name
        added += 1
    target = level.create_cell(new_name)
    fill(target, cell, layers, cell_map)
    cell_map[index] = target.cell_index()

fill(slot, top, layers, cell_map)
level.write(out_path)
print(f"{name} from {block_path}: {kept} cells taken as the level's copies, {added} added, {renamed} renamed")
