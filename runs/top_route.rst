==================
Top routing
==================

1 Global route
==============

The top was placed with channels of 20.16 um between the partition
columns and 22.68 um between the rows, 80 um side margins, and the
partition's global-route adjustments (0.65 on Metal2, 0.5 on Metal3,
0.15 above). Global routing stopped with congestion:

.. code-block:: text

   [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill,
     up to 214% near (3240.0, 1411.2) um.
   [WARNING GRT-1285] 244 nets must cross the edge of the area from (1699.2, 388.8)
     to (3261.6, 1468.8) um, but at these settings the router counts 130 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

Nothing but the channels and the side margins leads past a partition,
since the partition's abstract blocks Metal1 to TopMetal1 over its
whole outline. The congestion report placed every overflowing gcell in
the middle channel, along its whole length, and most of them at its
east end. The window router sits in that channel and drives the
window and settings pins of all four partitions, and the pins of the
east column face the east margin, so about 120 of its nets leave the
channel there. Only Metal3 and Metal5 run along the channel.

The fixes went in over three runs, each judged at global route. The
side margins grew to 120 um, the channels to 29.76 um between the
columns and 29.48 um between the rows (the floorplan's limit is
30 um), and the capacity cut fell to 0.2 on Metal2, 0.1 on Metal3,
0.05 on Metal4 and TopMetal1 and none on Metal5, since the channels
are the only way past the partitions.

The following table gives the three runs.

==========================  ===========  ===========  ===========
Figure                      First        Margins      Channels
==========================  ===========  ===========  ===========
Side margins (um)           80.16        120.0        120.0
Channels x / y (um)         20.16/22.68  29.76/26.46  29.76/29.48
Metal3 / Metal5 cut         0.5 / 0.15   0.2 / 0.1    0.1 / 0.0
Worst gcell demand          214%         222%         161%
Global route                failed       failed       passed
==========================  ===========  ===========  ===========
