# ---------------------------------------------------------------
# alter_gds.py : GDS copy with one moved cell or Metal2 shape
# ---------------------------------------------------------------
# klayout -zz -r scripts/alter_gds.py -rd gds_in=G -rd gds_out=C
#   -rd top=hpe_top -rd change=move_cell|add_metal2 [-rd shift_um=5]

import sys

import pya

METAL2 = (10, 0)
SKIPPED_PREFIXES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_tie", "sg13g2_antenna")

layout = pya.Layout()
layout.read(gds_in)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"alter: {gds_in} holds no cell {top}")
    sys.exit(1)
dbu = layout.dbu
centre = top_cell.bbox().center()


def distance(point):
    return abs(point.x - centre.x) + abs(point.y - centre.y)


# ---------------------------------------------------------------
# Moved cell
# ---------------------------------------------------------------
# The logic cell of the top nearest the die centre moves east, over
# its neighbours in the row, with its routes left where they were.
if change == "move_cell":
    candidates = [instance for instance in top_cell.each_inst()
                  if instance.cell.name.startswith("sg13g2_")
                  and not instance.cell.name.startswith(SKIPPED_PREFIXES)
                  and not instance.is_regular_array()]
    if not candidates:
        print(f"alter: {top} places no logic cell of the kit")
        sys.exit(1)
    instance = min(candidates, key=lambda candidate: distance(candidate.bbox().center()))
    before = instance.dcplx_trans
    shift = float(globals().get("shift_um", "5"))
    instance.transform(pya.Trans(int(round(shift / dbu)), 0))
    print(f"alter: {instance.cell.name} moved by {shift} um in x, from {before} to {instance.dcplx_trans}")

# ---------------------------------------------------------------
# Added Metal2 shape
# ---------------------------------------------------------------
# A 1 um square goes in the top cell on the first free spot of the
# drawn Metal2 east of the die centre, so that the XOR must give
# exactly 1 um2 on 10/0 and nothing elsewhere.
elif change == "add_metal2":
    layer = layout.layer(*METAL2)
    side = int(round(1.0 / dbu))
    step = int(round(0.5 / dbu))
    spot = None
    for offset in range(0, top_cell.bbox().right - centre.x - side, step):
        box = pya.Box(centre.x + offset, centre.y, centre.x + offset + side, centre.y + side)
        if top_cell.begin_shapes_rec_touching(layer, box).at_end():
            spot = box
            break
    if spot is None:
        print(f"alter: no free spot on Metal2 east of the centre of {top}")
        sys.exit(1)
    top_cell.shapes(layer).insert(spot)
    print(f"alter: Metal2 square {spot.to_dtype(dbu)} um added to {top}")

else:
    print(f"alter: unknown change {change}, expected move_cell or add_metal2")
    sys.exit(1)

layout.write(gds_out)
