=====================================
Scan order, lock-up latches and hold
=====================================

1 Cause
=======

At 5ce5863 the routed top carried 146 hold cells on scan data and the
partition 144, counted by cause as in the specification, section 9.1.
Each chain link was then traced from its scan input back to the flip-flop
ahead of it on the routed database at fast. At the top 132 of the 137
links with hold cells joined a flip-flop behind one clock gate to one
behind another gate or on the free clock, and in the partition 111 of
132. The tree builder balances gated and free branches only coarsely, so
these links saw 0.16 to 0.26 ns more clock at the capturing flip-flop
than at the launching one. The chains were cut from one serpentine per
domain, which crossed such branches on 572 links at the top and on 1,081
in the partition.

Flat timing of the first trial read +0.003 ns of hold at fast, on the
path from ``scan_in[92]`` into its first flip-flop. The tree builder
takes a partition view's latest register as the insertion delay of the
partition's clock pin, so the top's registers on ``clk`` came out 0.22
to 0.26 ns later at slow than the partitions' registers on average. The
flat block's mean arrival, from which its port budgets count, therefore
lay 0.15 to 0.25 ns before the top's own mean, and every input of the
top lost that much hold in the flat run.

2 Fix
=====

The chain walk of a domain now takes the flip-flops of one clock net (a
clock gate's output or the free clock) together, in a serpentine over
bands of eight rows, and goes on to the nearest end of the next such
group. After the tree is built, a lock-up latch is placed on every link
whose flip-flops sit on different leaves and have less hold slack than
the repair's margin (section 6.2 of the specification). The partition's
tree stage writes the mean clock arrival of its registers to
``build/hpe_part/4_cts_latency.rpt``, and the top's tree stage puts
``sg13g2_buf_2`` cells in front of each partition clock pin while that
brings the partition's registers nearer the mean of the top's registers
on ``clk``:

.. code-block:: text

   cts: u_part0 clock pin behind 1 buffers, registers 0.042 ns before the top's mean (0.238 ns without)
   cts: u_part2 clock pin behind 1 buffers, registers -0.039 ns before the top's mean (0.176 ns without)

The partition's repair ahead of routing aims at 0.13 ns of hold instead
of 0.1 ns, because its repair on the extracted routes is undone in every
run when legalization fails, at 5ce5863 too.

3 Results
=========

Every column below is a run of ``make abstract-part gds-part`` and
``make gds-top`` with ``LAYOUT_THREADS=4``. The trial ran the chain
order of 1d8cfb0 with latches only on links between clock gates, which
placed 4 in the partition and none at the top. Sign-off figures are the
worst over the three modes of ``signoff run`` with ``--only
slack,clocks,electrical,parasitics,corners,structure``, and flat figures
are from ``make check-flat-timing`` on those runs. Hold cells are counted
on the final databases by ``scripts/repair_budget.py``.

==============================  ===============  ===============  ===============  ===============
Figure                          5ce5863          trial            8b234b5          0cb79dd
==============================  ===============  ===============  ===============  ===============
hold cells on scan data, top    146              34               29               16
hold cells on scan data, part   144              18               9                20
lock-up latches, part / top     0 / 0            4 / 0            9 / 9            30 / 5
longest chain, part / top       242 / 223        242 / 223        242 / 223        242 / 223
router setup / hold, part (ns)  +1.153 / +0.080  +0.889 / +0.057  +1.018 / +0.062  +1.012 / +0.073
router setup / hold, top (ns)   +0.485 / +0.086  +0.533 / +0.104  +0.565 / +0.098  +0.451 / +0.092
sign-off setup / hold, part     not run          +1.199 / +0.074  +1.215 / +0.076  +1.313 / +0.090
sign-off setup / hold, top      not run          +0.477 / +0.109  +0.376 / +0.098  +0.359 / +0.094
flat setup / hold (ns)          not run          +0.345 / +0.003  +0.351 / +0.061  +0.360 / +0.075
cells, part / top (6_final)     28,157 / 27,877  28,144 / 26,765  28,135 / 27,889  28,242 / 28,091
==============================  ===============  ===============  ===============  ===============

Release 1.1 signed off +0.405 ns and +0.042 ns at the top and +0.470 ns
and +0.028 ns flat. At 0cb79dd the worst flat hold is inside the
partitions, into ``u_bank1`` from ``command_address[4]`` (+0.075 ns),
15 ps under the partition alone. The top's worst setup in ``func`` runs
from ``scan_in[95]`` to the first flip-flop of the ``apb_pclk`` chain
(+0.359 ns). The scan shift check passes at both levels on the routed
netlists of 0cb79dd, with 96 chains, 22,798 flip-flops and 125 latches.
Of the 16 hold cells on scan data at the top, 8 follow scan inputs and 8
sit on links whose slack fell under the margin only after routing.

4 Failures and open items
=========================

A first latch rule compared clock gates rather than leaves, and left 17
hold cells on links between leaves of one gate at the top. An
``[[allow]]`` entry whose names matched no latch failed the structure
check, so each level lists the latches only while its flow places some.
The first balance counted the TAP's and ``apb_pclk`` registers into the
top's mean and stopped 0.09 to 0.13 ns short. A net named like its
buffer failed the parasitics check on two nets, and the nets now take
the partition's name.

The routed repair's legalization failure was not cured. The whole
sign-off was not run: equivalence, RTL comparison, gate simulation,
crossings, routing, antennas, DRC and LVS have not seen the latches or
the balance buffers. The cause count puts the latches under rebuilt
logic and their tie cells under tie cells.
