===================
Top static drop
===================

The top's whole sign-off run from ``make signoff`` was the first with the
partition signed off, so the drop analysis counted the partitions' power
(134.6 mW in all, 121 mW of it in the partitions). Earlier top runs had
taken the partitions as drawing nothing and read 0.30% on VDD.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 516 s
           fail drop/VDD: 3.9317 % (at most 0.9), 47.2 mV at u_part2 (947.4, 1989.32)
           fail drop/VSS: 2.1703 % (at most 0.9), 26 mV at rebuffer1926 (3326.91, 1572.69)

Current enters only at the six taps per rail on the north and south
sides of the TopMetal2 ring, and the TopMetal2 straps run east to west.
Nothing joins the ring's north side to the north partitions' TopMetal1
pins directly, so the current runs along the 6 um ring to its corners
and down its east and west sides before it reaches the straps. The
instance voltages fall by 28 to 38 mV already at the north and south
edges, which places most of the drop in the ring.

Two wider rings were tried on copies of the layout, each judged by
``signoff run --only ir`` with the partition's report beside it.

===========================  ==========  ==========  ===================
Ring width (ring margin)     VDD drop    VSS drop    Die (um)
===========================  ==========  ==========  ===================
6 um (24 / 22.68 um)         3.93%       2.17%       3,464.64 x 2,539.40
20 um (48 / 49.14 um)        1.95%       1.28%       3,512.64 x 2,592.32
40 um (90.24 / 90.72 um)     1.36%       0.92%       3,597.12 x 2,675.48
===========================  ==========  ==========  ===================

A wider ring alone does not reach the 0.9% share. The drop at 40 um lies
in the west margin at mid-height, where the current still runs down the
ring's sides. Reaching the share needs vertical paths from the taps into
the partitions' pins, for example TopMetal1 straps over the north and
south rows aligned with the partitions' own, or taps along the straps'
ends. None is built, and the layout keeps the 6 um ring.
