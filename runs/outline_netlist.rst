==========================================
Outlines from the netlists and a new ring
==========================================

Both outlines were sized by hand-entered areas: the partition from
417,905 um2 of synthesized cells and an estimate of 30,000 um2 for
trees, repair and spares, the top's strip from 365,168 um2 of cells.
Neither figure follows the RTL. The final partition of release 1.1
held 57,200 um2 more than scan and that estimate allowed, so it came
out at 53.16% instead of 52%.

The floorplan stage of each level now reads the linked netlist. The
partition's core is its cells taken 14% larger (the growth measured on
release 1.1), 14.5 um2 for each scan twin and the four banks, at 52%
and 3:2. The top reads the partition's size from its abstract, and its
strip holds the top's cells, scan twins and both SRAMs at 50%. The row
channel is the widest up to 30 um that makes the TopMetal2 pitch and
its half fall on the manufacturing grid. The ring's two sides stand
5 um apart for TM2.bR, 2 um from the core.

The runs below were made at commit 86ab5ba on the current RTL with
``make gds-part abstract-part eco-top build/hpe_top/7_stream.gds``
(``LAYOUT_THREADS=4``). A second build from the same commit gave the
same DEFs.

Strip at 52%
------------

The first top was sized with the strip at 52% (84 rows, 317.52 um).
Its detailed route did not close, and the router then left the antenna
violations uncured:

.. code-block:: text

   Violations left: 1 LoosePatch.
     1 at ( 3030.12 208.76 ) - ( 3030.12 208.76 ): more nets than tracks
   [INFO ANT-0002] Found 211 net violations.

The open lies on TopMetal1 at the east edge of the results SRAM, whose
pins face the streamer and APB logic below it, and the global route's
congestion report lists its hot spots in the same corner. The strip
held 382,400 um2 of cells in release 1.1, which with the SRAMs is
50.9% of the 84-row strip. At 50% the strip has 87 rows (328.86 um), and the
top routes clean with every antenna cured by the router.

Results
-------

The figures of the new layouts are compared below with release 1.1.
Slacks are in ns, at slow for setup and at fast for hold, as the
layout stages report them in mode ``func`` (routed: after the ECO
stage's functional session).

==============================  ========================  ========================
Figure                          Release 1.1               This run
==============================  ========================  ========================
partition die (um)              1,573.44 x 1,054.62       1,593.60 x 1,065.96
partition die area (um2)        1,659,381                 1,698,714
partition utilization, routed   53.16%                    51.93%
partition cells, routed         28,157                    28,093
partition global route          +0.167 / +0.080           +0.107 / +0.098
partition routed                +1.153 / +0.080           +1.077 / +0.080
strip                           94 rows, 355.32 um        87 rows, 328.86 um
row channel (um)                29.48                     29.94
top die (um)                    3,464.64 x 2,539.40       3,504.96 x 2,536.08
top die area (um2)              8,798,107                 8,888,859
top aspect                      1.364                     1.382
top cells, routed               27,397                    27,307
top global route                +0.157 / +0.039           +0.149 / +0.082
top routed                      +0.663 / +0.057           +0.518 / +0.098
router markers, both levels     0                         0
==============================  ========================  ========================

Global routing left no gcell edge without free tracks. In the partition
4 edges exceed the adjusted capacity by 4 tracks (release 1.1: 1 by 1),
and at the top 3 by 3 (2 by 2). The new partition is 2.4% larger than
release 1.1's, because it now holds 52% where 1.1 held 53.16%, and the
top is 1.0% larger with it, under the goals of 1.7e6 and 9.0e6 um2.
Both outlines shrink as the RTL does, since they are read from the
synthesized netlists.

Ring, taps and drop
-------------------

``scripts/tm2_wide_space.drc`` runs the kit's TM2.bR separation on
drawn TopMetal2 with and without shielding. It reads the top's stream
(``7_stream.gds``, which holds every drawn TopMetal2 shape of the top).

.. code-block:: text

   release 1.1, 7_final.gds    TM2.bR 0   TM2.bR.unshielded 4
   this run, 7_stream.gds      TM2.bR 0   TM2.bR.unshielded 0

The taps stand at x 876.24, 1,752.48 and 2,628.72 um, VDD at y 6.68 and
2,525.92 um and VSS at 17.68 and 2,514.92 um. The drop was run as
``signoff run signoff/hpe_part.toml --only grid,power,ir`` and then on
the top with ``--only grid,power,ir`` and its own output folder. The
top's run took the partitions' power only from its configuration, so
it ran on an uncommitted copy of ``signoff/hpe_top.toml`` with
``power.macro_mw.hpe_part = 30.778``, the partition run's figure.

======================  ==============  ==============  ==============
Figure                  Partition       Top             Sum x 1.25
======================  ==============  ==============  ==============
power                   30.78 mW        136.15 mW       \-
VDD drop                0.072%          0.450%          0.652%
VSS drop                0.027%          0.378%          0.506%
release 1.1, VDD        0.052%          0.535%          0.733%
======================  ==============  ==============  ==============

Spares and the clock pin
------------------------

The top's grid now covers its strip alone at 100 x 115 um, and the far
flip-flop pass places each group where it reaches the most of them.
With the old grid and pass the new top placed 3.08% spares.

==============================  ============  ============
Figure                          Partition     Top
==============================  ============  ============
groups                          143           143
share of routed cells           2.04%         2.09%
farthest flip-flop              72.0 um       76.1 um
==============================  ============  ============

The partition's clock pin has no diode. The tree builder had moved the
one inserted at the pin to a leaf net, so it is no longer inserted, and
the top's router protects the wire into the pin from the LEF's figures
(gate area 1.4508 um2 and cumulative ratio 3.38 on Metal3), which the
abstract step now requires. The top's check reads them: on
``clknet_leaf_0_clk`` the cumulative ratio reaches 10.43 on Metal4
against 56,544 allowed, and 14,426 in a copy of the LEF with the gate
area set to 0.001 um2.

Checks that failed on a bad input
---------------------------------

The new outline, channel and tap checks of ``scripts/check_floorplan.py``
were run on copies of the placed DEFs: a square top die, a north VDD
tap moved south and ``u_part3`` moved 40 um east each gave one miss, and
a partition die 200 um taller missed its 3:2. The abstract's check on
the clock pin refused a LEF without its cumulative ratio.

Not run
-------

- No whole sign-off of either level. DRC, LVS, antennas, timing and the
  sign-off's own placement and routing checks were not run on these
  layouts. The stricter antenna deck was not run.
- The filled top GDS was not built; the TM2.bR check read the stream.
- The 14% growth was measured on release 1.1, whose reset and
  scan-enable trees held about 1,800 buffers. Once those trees shrink
  the partition will fall below 52%, and the growth must be measured
  again.
