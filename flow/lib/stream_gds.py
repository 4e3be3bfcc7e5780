# GDS of a level from its DEF, with the cells and hardened blocks filled in
import os
import re
import sys

import pya


def fail(message):
    print(f"stream_gds: {message}")
    sys.exit(1)


# KLayout's -rd options set design, def_file, lyt, lefs, gds_files, blocks,
# allow_empty and out as globals.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# LEF paths would count from the DEF's folder.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"the DEF has no cell {design}")

# The DEF gives each cell its LEF abstract. Those are emptied, and the cells'
# GDS files fill them again. Via cells are renamed after the design, since a
# block brings its own, whose names can be the same as this level's.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        cell.name = f"{design}_{cell.name}"
        continue
    cell.clear()
for path in gds_files.split():
    layout.read(path)


# A hardened block is copied cell by cell from its own GDS. The kit's cells
# in it are already drawn here and are not copied again, or their shapes
# would stand twice.
def copy_cell(library, source, layers):
    target = layout.cell(source.name)
    if target is not None and (not target.is_empty() or target.child_cells()):
        return target
    if target is None:
        target = layout.create_cell(source.name)
    target.copy_shapes(source, layers)
    for instance in source.each_inst():
        child = copy_cell(library, library.cell(instance.cell_index), layers)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)
    return target


for path in (blocks if "blocks" in globals() else "").split():
    library = pya.Layout()
    library.read(path)
    layers = pya.LayerMapping()
    layers.create_full(layout, library)
    for block in library.top_cells():
        existing = layout.cell(block.name)
        if existing is None:
            fail(f"{path} holds {block.name}, which this level does not place")
        copy_cell(library, block, layers)
        print(f"stream_gds: {block.name} copied from {path}")

# Every cell under the top must have a layout now, but those that may stay
# empty (macros that the kit ships without one).
empty_allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        if empty_allowed and empty_allowed.fullmatch(cell.name):
            print(f"stream_gds: {cell.name} has no layout, as allowed")
        else:
            missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")

# Only the top and what it calls go into the file.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
result.write(out)
print(f"stream_gds: wrote {out} with {result.cells()} cells")
