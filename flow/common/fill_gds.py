# ---------------------------------------------------------------
# fill_gds.py : density fill shapes in the top cell
# ---------------------------------------------------------------
# klayout -zz -r flow/common/fill_gds.py -rd gds_in=G -rd gds_out=F
#   -rd layers="Metal1 ... TopMetal2" -rd over_macros="Metal5 ..."
#   -rd macros="RM_IHPSG13_1P_512x32_c2_bm_bist ..." -rd blocks="hpe_part"
#   -rd keep_lanes="TopMetal2 54.205 39.465 8.0"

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

# Shapes in the order they are laid (width, height, passes), then the
# space between fill shapes, the clearance to drawn shapes and the
# offset of the first grid, in um. Each pass after a size's first
# lets the grid shift per free polygon, and each size fills what the
# larger ones left, so squares of 1 um still reach between the routes.
# Activ squares of 5 um keep 1.6 um apart, which lays 57% of the open
# ground: the top's open ground is small beside its strip of cells
# and SRAMs, and at 9.4 um apart (28%) the die held 34.9% Activ
# against the 35% minimum of AFil.g. GatPoly squares go where they keep
# 1.1 um from every Activ shape, fill included (GFil.d), and both stay
# out of every cell, which holds the wells and devices. Metal4 and Metal5 are open over the banks and between
# the straps, so their shapes keep 1 um apart to hold the layers under
# the 60% density maximum. Top metal fill keeps the 3 um of TM1Fil.c
# and TM2Fil.c from drawn wires.
METAL = [(5.0, 5.0, 2), (2.0, 2.0, 2), (1.0, 1.0, 3)]
TOP_METAL = [(10.0, 10.0, 2), (5.0, 5.0, 2)]
PATTERNS = {
    "Activ":     ([(5.0, 5.0, 2)], 1.6,  1.1,  0.0),
    "GatPoly":   ([(2.0, 2.0, 1)], 7.4,  1.1,  6.2),
    "Metal1":    (METAL,           0.42, 0.42, 0.0),
    "Metal2":    (METAL,           0.42, 0.42, 0.5),
    "Metal3":    (METAL,           0.42, 0.42, 1.0),
    "Metal4":    (METAL,           1.0,  0.42, 1.5),
    "Metal5":    (METAL,           1.0,  0.42, 2.0),
    "TopMetal1": (TOP_METAL,       3.0,  3.0,  0.0),
    "TopMetal2": (TOP_METAL,       3.0,  3.0,  6.5),
}
FRONT_END = ("Activ", "GatPoly")

# Fill keeps its clearance plus this margin from the cell's edge, so
# the level above can draw up to the edge.
EDGE_UM = 1.0

layout = pya.Layout()
layout.read(gds_in)
if len(layout.top_cells()) != 1:
    print("fill: the GDS must hold exactly one top cell")
    sys.exit(1)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


macro_patterns = macros.split()
block_patterns = blocks.split()

# Keep-outs: macros but for over_macros, blocks on every layer, every
# cell for the front end
macro_boxes = pya.Region()
block_boxes = pya.Region()
cell_boxes = pya.Region()
for instance in top.each_inst():
    box = instance.bbox()
    name = instance.cell.name
    if matches(name, macro_patterns):
        macro_boxes.insert(box)
    if matches(name, block_patterns):
        block_boxes.insert(box)
    if not name.startswith("VIA"):
        cell_boxes.insert(box)
macro_boxes.merge()
block_boxes.merge()
cell_boxes.merge()

# Lanes kept clear: layer, pitch, first centre and half width in um.
# The centres are in this cell's own coordinates.
lanes = {}
if keep_lanes.split():
    lane_layer, pitch, first, half = keep_lanes.split()
    pitch, first, half = float(pitch), float(first), float(half)
    bbox = top.dbbox()
    region = pya.Region()
    centre = first
    while centre - half < bbox.top:
        region.insert(pya.Box(um(bbox.left), um(centre - half), um(bbox.right), um(centre + half)))
        centre += pitch
    lanes[lane_layer] = region


def drawn(name, skipped):
    number, datatypes = LAYERS[name]
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        for pattern in skipped:
            shapes.unselect_cells(pattern)
        region.insert(shapes)
    return region.merged()


def fill(area, name, shapes, space, offset):
    """Shapes on grids, each wholly inside the area, flat in the top cell."""
    number, _ = LAYERS[name]
    layer = layout.layer(number, FILL_DATATYPE)
    margin = pya.Vector(um(space), um(space))

    # The shapes are laid as arrays in a scratch cell and copied flat
    # into the top cell: flattening the arrays one by one in the top
    # cell took minutes a layer.
    scratch = layout.create_cell(f"SCRATCH_{name}")
    patterns = []
    for width, height, passes in shapes:
        box = pya.Box(0, 0, um(width), um(height))
        pattern = layout.create_cell(f"FILL_{name}_{len(patterns)}")
        pattern.shapes(layer).insert(box)
        patterns.append(pattern.cell_index())
        row = pya.Vector(um(width + space), 0)
        column = pya.Vector(0, um(height + space))
        origin = pya.Point(um(offset), um(offset))
        # Polygons that take no shape in a pass are handed back as
        # remaining polygons, since fill_region drops them otherwise and
        # the smaller shapes would never see the narrow spaces.
        for _ in range(passes):
            scratch.fill_region(area, pattern.cell_index(), box, row, column, origin, area, margin, area)
            origin = None

    # Shifted grids still lay about one shape in a thousand closer
    # than the space to another, so one of each such pair is dropped.
    filled = pya.Region(scratch.begin_shapes_rec(layer))
    filled = filled.not_interacting(filled.space_check(um(space)).first_edges())
    top.shapes(layer).insert(filled)
    count, area = filled.count(), filled.area() * dbu * dbu
    layout.delete_cells([scratch.cell_index()] + patterns)
    return count, area


# GatPoly's fill keeps its space from Activ's, so Activ comes first
order = layers.split()
if "Activ" in order and "GatPoly" in order and order.index("GatPoly") < order.index("Activ"):
    print("fill: Activ must be filled before GatPoly")
    sys.exit(1)

for name in order:
    shapes, space, clearance, offset = PATTERNS[name]
    over_macros_here = name in over_macros.split()
    skipped = block_patterns + ([] if over_macros_here else macro_patterns)
    free = pya.Region(top.bbox()).sized(-um(clearance + EDGE_UM))
    free -= drawn(name, skipped).sized(um(clearance))
    free -= block_boxes.sized(um(clearance))
    if not over_macros_here:
        free -= macro_boxes.sized(um(clearance))
    if name in FRONT_END:
        free -= cell_boxes.sized(um(clearance))
    if name == "GatPoly":
        activ = drawn("Activ", skipped)
        activ.insert(top.shapes(layout.layer(LAYERS["Activ"][0], FILL_DATATYPE)))
        free -= activ.sized(um(clearance))
    if name in lanes:
        free -= lanes[name]
    count, area = fill(free, name, shapes, space, offset)
    print(f"fill: {name:<10} {count:8d} shapes, {area:12.0f} um2")

layout.write(gds_out)
