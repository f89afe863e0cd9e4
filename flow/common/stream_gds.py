# ---------------------------------------------------------------
# stream_gds.py : DEF to GDS with the cells' own layout
# ---------------------------------------------------------------
# klayout -zz -r flow/common/stream_gds.py -rd def_file=D -rd out=G
#   -rd tech=LYT -rd layer_map=MAP -rd lefs="L ..." -rd gds="G ..."

import os
import sys

import pya

# Every LEF path is made absolute. The reader counts relative paths
# from the DEF's folder, and a macro whose LEF it misses is placed as
# an empty cell, which puts mirrored instances one width off.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
missing_lefs = [path for path in config.lef_files if not os.path.isfile(path)]
if missing_lefs:
    print(f"stream: missing LEF {' '.join(missing_lefs)}")
    sys.exit(1)
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The cells come in as LEF abstracts. They are emptied and take their
# drawn layout from the GDS files, which overwrite cells of equal
# names; a level's partition GDS brings its own copies of kit cells,
# which are the same.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    abstracts.add(cell.name)
    cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds.split():
    layout.read(path, merge)

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = sorted(name for name in abstracts
                 if layout.cell(name) is None or layout.cell(name).is_empty())
if missing:
    print(f"stream: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    sys.exit(1)

if len(layout.top_cells()) != 1:
    names = " ".join(cell.name for cell in layout.top_cells())
    print(f"stream: more than one top cell: {names}")
    sys.exit(1)

layout.write(out)
print(f"stream: {out} with {len(abstracts)} cells from GDS")
