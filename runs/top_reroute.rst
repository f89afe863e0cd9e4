==============================
Top routing on rebuilt views
==============================

1 Overflow above the weights SRAM
=================================

The top was rebuilt from a clean checkout with the committed floorplan,
which had routed before. Global routing stopped with congestion in the
rows between the weights SRAM and the south partitions:

.. code-block:: text

   [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill,
     up to 320% near (1656.0, 374.4) um.
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report placed the overflowing gcells at y = 360 to 367 um,
from x = 1,526 to 1,750 um, which is the 20.16 um gap above the weights
SRAM. Wires between the two halves of the strip pass either over the
SRAM on Metal5 or through that gap, whose rows also held logic. The gap
was widened to 60.48 um (16 rows) and the SRAM moved down by the
difference, with no other change. An SRAM centred in the strip height was
tried beside it and failed in incremental routing (GRT-0232).

2 Overflow in the middle channel
================================

Rebuilding the partition with a new spare grid changed its timing views,
and the top's global route then overflowed in the middle channel instead:

.. code-block:: text

   [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill,
     up to 205% near (3240.0, 1396.8) um.
   comment: capacity:32 usage:35 congestion:3
   bbox = (3240.0000, 1447.2000) - (3247.2000, 1454.4000)

The overflowing gcells lay along the east half of the middle channel.
Their nets were the combine's input registers, the router's settings and
repair buffers, all placed inside the channel: 938 cells, 437 of them
``rebuffer`` cells. Wires from the east partitions' pins then ran along
the channel instead of down the east margin. Cutting Metal3's capacity
adjustment from 0.1 to 0 and routability-driven placement did not help
(217% and 205%). A blockage over the east half of the channel passed,
but the same partition views with a second spare pass overflowed at the
channel crossing (216% near 1684.8, 1396.8). With hard blockages over
both channels between the partitions, which then carry wires only, global
and detailed routing passed.

3 Results
=========

The following table gives the routed top before and after, at the
router's own timing of the routed database (both corners loaded).

===============================  ===================  ===================
Figure                           SRAM gap 60.48 um    Channels blocked
===============================  ===================  ===================
Partition views                  first rebuild        denser spare grid
Global route                     passed               passed
Detailed route violations        0                    0
Setup WNS slow (ns)              +0.783               +0.687
Hold WNS fast (ns)               +0.092               +0.090
Spare groups                     167                  210
===============================  ===================  ===================
