# ---------------------------------------------------------------
# fill_gds.py : density fill squares in the top cell
# ---------------------------------------------------------------
# klayout -zz -r flow/common/fill_gds.py -rd gds_in=G -rd gds_out=F
#   -rd layers="Metal1 ... TopMetal1" -rd over_macros="TopMetal2"
#   -rd macros="RM_IHPSG13_1P_512x32_c2_bm_bist ..."

import fnmatch
import sys

import pya

# Drawn and pin datatypes, and the fill datatype, by GDS layer
LAYERS = {
    "Activ":     (1,   (0, 2)),
    "GatPoly":   (5,   (0, 2)),
    "Metal1":    (8,   (0, 2)),
    "Metal2":    (10,  (0, 2)),
    "Metal3":    (30,  (0, 2)),
    "Metal4":    (50,  (0, 2)),
    "Metal5":    (67,  (0, 2)),
    "TopMetal1": (126, (0, 2)),
    "TopMetal2": (134, (0, 2)),
}
FILL_DATATYPE = 22

# Square, gap between squares, clearance to drawn shapes, and offset
# of the grid, in um. Squares of the least size (2 um) fit between the
# routes of Metal2 to Metal4, which larger ones left under 35%. Activ and GatPoly squares interleave so that
# each keeps 1.1 um from the other, and both stay out of every cell,
# which holds the wells and devices.
PATTERNS = {
    "Activ":     (4.0, 6.0, 1.1, 0.0),
    "GatPoly":   (2.0, 8.0, 1.1, 5.5),
    "Metal1":    (2.0, 1.0, 1.0, 0.0),
    "Metal2":    (2.0, 0.6, 0.45, 0.5),
    "Metal3":    (2.0, 0.6, 0.45, 1.0),
    "Metal4":    (2.0, 0.6, 0.45, 1.5),
    "Metal5":    (3.5, 0.6, 0.5, 2.0),
    "TopMetal1": (6.0, 3.0, 3.5, 0.0),
    "TopMetal2": (6.0, 3.0, 3.5, 4.5),
}
FRONT_END = ("Activ", "GatPoly")
EDGE_UM = 2.0

layout = pya.Layout()
layout.read(gds_in)
if len(layout.top_cells()) != 1:
    print("fill: the GDS must hold exactly one top cell")
    sys.exit(1)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


macro_patterns = macros.split()
core = pya.Region(top.bbox()).sized(-um(EDGE_UM))

# Keep-outs: macros for every layer, every cell for the front end
macro_boxes = pya.Region()
cell_boxes = pya.Region()
for instance in top.each_inst():
    box = instance.bbox()
    name = instance.cell.name
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in macro_patterns):
        macro_boxes.insert(box)
    if not name.startswith("VIA"):
        cell_boxes.insert(box)
macro_boxes.merge()
cell_boxes.merge()


def drawn(name):
    number, datatypes = LAYERS[name]
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        for pattern in macro_patterns:
            shapes.unselect_cells(pattern)
        region.insert(shapes)
    return region.merged()


def fill(area, name, size, gap, offset):
    """Squares on a grid, each wholly inside the area, flat in the top cell."""
    number, _ = LAYERS[name]
    layer = layout.layer(number, FILL_DATATYPE)
    square = pya.Box(0, 0, um(size), um(size))
    pitch = um(size + gap)

    # The squares are laid as arrays in a scratch cell and copied flat
    # into the top cell: flattening the arrays one by one in the top
    # cell took minutes a layer.
    pattern = layout.create_cell(f"FILL_{name}")
    pattern.shapes(layer).insert(square)
    scratch = layout.create_cell(f"SCRATCH_{name}")
    scratch.fill_region(area, pattern.cell_index(), square, pya.Vector(pitch, 0), pya.Vector(0, pitch),
                        pya.Point(um(offset), um(offset)), None, pya.Vector(0, 0), None,
                        pya.Box(0, 0, pitch, pitch))
    squares = pya.Region(scratch.begin_shapes_rec(layer))
    top.shapes(layer).insert(squares)
    count, area = squares.count(), squares.area() * dbu * dbu
    scratch.prune_cell()
    return count, area


for name in layers.split():
    size, gap, clearance, offset = PATTERNS[name]
    free = core - drawn(name).sized(um(clearance))
    if name not in over_macros.split():
        free -= macro_boxes.sized(um(clearance))
    if name in FRONT_END:
        free -= cell_boxes.sized(um(clearance))
    count, area = fill(free, name, size, gap, offset)
    print(f"fill: {name:<10} {count:8d} squares, {area:12.0f} um2")

layout.write(gds_out)
