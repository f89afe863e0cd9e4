# ---------------------------------------------------------------
# check_handoff_gds.py : merged and filled top GDS
# ---------------------------------------------------------------
# klayout -zz -r scripts/check_handoff_gds.py -rd gds=TOP.gds
#   -rd part_gds=PART.gds -rd top=hpe_top -rd block=hpe_part
#   -rd copies=4 -rd layers="Activ ... TopMetal2"
#   -rd top_fill_log=TOP_FILL.log -rd part_fill_log=PART_FILL.log
#
# Each level's fill must be in the GDS as its fill step reports it,
# shape for shape on every layer, and neither level may be unfilled.
# A layer that the step could not fill (the partition's Activ, where
# cells and decap cover the core) then passes, while a GDS streamed
# before fill, or a level filled by another run, fails.

import re
import sys

import pya

# GDS layer of each filled layer, and the fill datatype, as the fill
# step draws them
GDS_LAYER = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30,
    "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
FILL_DATATYPE = 22

failures = []


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = 0
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def own_fill(layout, cell, layer):
    index = layout.find_layer(GDS_LAYER[layer], FILL_DATATYPE)
    return 0 if index is None else cell.shapes(index).size()


layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"FAIL  {gds} has top cells {tops}, not {top} alone")
    sys.exit(1)
top_cell = layout.top_cell()
block_cell = layout.cell(block)
if block_cell is None:
    print(f"FAIL  {gds} holds no cell {block}")
    sys.exit(1)

# Partition instances
placed = []
for instance in top_cell.each_inst():
    if instance.cell.name == block:
        placed += [str(instance.trans)] * instance.size()
print(f"{block} instances  {len(placed)}: {' '.join(placed)}")
if len(placed) != int(copies):
    failures.append(f"{len(placed)} instances of {block} in {top}, expected {copies}")

# The merged partition against its own GDS
part_layout = pya.Layout()
part_layout.read(part_gds)
part_cell = part_layout.cell(block)
if part_cell is None or [cell.name for cell in part_layout.top_cells()] != [block]:
    failures.append(f"{part_gds} does not hold {block} as its only top cell")
else:
    merged = shape_counts(layout, block_cell)
    own = shape_counts(part_layout, part_cell)
    differing = sorted(key for key in set(merged) | set(own) if merged.get(key) != own.get(key))
    print(f"{block} shapes  {sum(merged.values())} merged, {sum(own.values())} in {part_gds}, "
          f"{len(merged)} layers")
    for key in differing[:10]:
        failures.append(f"layer {key[0]}/{key[1]}: {merged.get(key, 0)} shapes merged, {own.get(key, 0)} in {part_gds}")
    if block_cell.bbox() != part_cell.bbox():
        failures.append(f"{block} box {block_cell.bbox()} merged, {part_cell.bbox()} in {part_gds}")

# Fill at both levels, against each fill step's own report
def logged_fill(path):
    counts = {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        failures.append(f"no fill report {path}")
        return counts
    for line in lines:
        match = re.fullmatch(r"fill: (\w+)\s+(\d+) shapes,\s+(\d+) um2", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif line.strip():
            failures.append(f"{path}: unparsed line {line.strip()!r}")
    return counts


logs = {top: logged_fill(top_fill_log), block: logged_fill(part_fill_log)}
totals = {top: 0, block: 0}
for layer in layers.split():
    found = {top: own_fill(layout, top_cell, layer), block: own_fill(layout, block_cell, layer)}
    print(f"fill {layer:<10} {found[top]:8d} in {top}, {found[block]:8d} in {block}")
    for level in (top, block):
        totals[level] += found[level]
        if layer not in logs[level]:
            failures.append(f"the fill report of {level} gives no {layer}")
        elif logs[level][layer] != found[level]:
            failures.append(f"{layer} fill in {level}: {found[level]} shapes, "
                            f"its fill step laid {logs[level][layer]}")
for level, total in totals.items():
    if not total:
        failures.append(f"no fill in {level}")

for failure in failures:
    print(f"FAIL  {failure}")
print("HANDOFF GDS " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
