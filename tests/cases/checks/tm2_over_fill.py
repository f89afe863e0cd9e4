# ---------------------------------------------------------------
# tm2_over_fill.py : a bad input for the fill DRC check
# ---------------------------------------------------------------
# Writes a copy of the partition's filled GDS with a drawn TopMetal2
# wire 6 um wide along its south edge that reaches 1.48 um into the
# outline, as a top's supply ring drawn over the partition would, so
# that the partition's TopMetal2 fill stands 2.52 um from it (TM2Fil.c
# asks 3 um).
#   klayout -zz -r tests/cases/checks/tm2_over_fill.py -rd gds_in=G -rd gds_out=F

import pya

layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()
box = top.dbbox()
wire = pya.DBox(box.left, box.bottom - 4.52, box.right, box.bottom + 1.48)
top.shapes(layout.layer(134, 0)).insert(wire)
layout.write(gds_out)
print("tm2_over_fill: TopMetal2 wire %s in %s" % (wire, top.name))
