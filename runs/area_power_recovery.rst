=============================================
Area and power recovery, release 1.2
=============================================

Release 1.2 keeps the function of revision 2 (ID 0x4850_4502, IDCODE
0x2485_0001) and makes both levels smaller and lower in power. The
figures below come from the integrated layout of both levels built in
the working tree at the commit named with each table, and from the
whole ``make signoff`` of section 6. Cells are counted as in the
specification, section 9.1: placed standard cells with the clock tree,
without fill, decap and taps, by ``scripts/count_cells.py``, and by
cause with ``scripts/repair_buffers.tcl`` and ``scripts/repair_budget.py``
on ``7_eco``.

1 Changes
=========

Each change is listed below with its own measurement before and after.
Unit figures come from the synthesis of the unit alone with the level's
script, layout figures from the run of the change on its own branch
against the same flow without it.

==================================  ==========================  ===========================  ===========================
Change                              Figure                      Before                       After
==================================  ==========================  ===========================  ===========================
CORDIC, one iteration a cycle       unit cells                  5,502                        1,194
                                    bench latency (cycles)      2,343                        2,353
combine on one lane                 unit cells                  8,085                        4,334
                                    bench latency (cycles)      2,353                        2,468
inverse transform, one constant     unit cells                  3,164                        3,027
multiplier shared
datapath registers without reset    reset sinks, part / top     4,832 / 3,365                1,324 / 1,242
planned control trees               buffers, part / top         1,811 / 1,781                906 / 557
                                    levels, part / top          14 / 26                      5 / 4
shared tie cells                    ties of 568 tied pins       830 (one a pin)              125
idle buffer removal                 2 ns buffers, part / top    494 / 1,492                  212 / 334
scan order and lock-up latches      scan hold cells, part/top   144 / 146                    14 / 4
FFT delay lines as gated rings      partition power (mW)        30.99                        27.16
bank command and read gates         partition power (mW)        27.16                        25.97
outline from the netlist            partition die (um2)         1.659e6 (1.0)                1.696e6
                                    top die (um2)               8.798e6 (1.0)                8.890e6
==================================  ==========================  ===========================  ===========================

The CORDIC's and the combine's latency figures are from the top's
bench (``signoff run signoff/hpe_top.toml --only lock,design,bench``)
on the RTL with and without each change. The tree, tie and buffer
figures before the change are those of the flow at 5ce5863 run on the
same counting, which differ a little from the release 1.0 table of the
specification, section 9.1 (1,798 and 1,585 tree buffers, 532 and 1,085
buffers on paths with 2 ns of slack). The power rows are the sign-off's
power check (``--only power,ir``) on routed partitions of each step.

2 Area
======

The changes took the top's own logic from 27,397 to 17,081 placed
cells, below its ceiling of 22,000. The partition went from 28,157 to
28,448, over its ceiling of 26,500, and the block from 140,025 to
130,873, over its ceiling of 128,000. The partition's count is listed in
``signoff/pending`` with its cause.

The partition lost about 700 cells to the planned trees, the shared
ties and the buffer removal, and about 200 to the inverse transform and
the line buffer. The gated rings of the transform's delay lines added
about 1,250 cells of read multiplexer, and the tie cells of the
registers without reset about 300. The rings save 3.8 mW of the
partition's 5.7 mW, so they were kept. The transform's multipliers were
also given held operands for coefficients of 1 and -i. That saved a
further 1.18 mW and added 705 cells, and it was left out.

The partition's tree buffers stay at 906 against 900, because the trees
are each at the minimum of a fanout-8 tree for their sinks: 700 for the
4,878 scan-enable pins, 191 for the 1,324 reset pins that remain and 15
for the 92 test-mode pins. Buffers on paths with 2 ns of slack stay at
212 and 334 against 150 and 300. Each one that the removal kept is
written to ``build/<level>/5_route_idle_buffers.tsv`` with the limit
that kept it: a merged net over 7 loads, an inverter with logic loads,
hold, a macro pin or a wire over 400 um.

The cause table of the final databases is given below against release
1.0's (specification, section 9.1).

============================================  ==========  ==========  ==========  ==========
Cause                                         Part 1.0    Part 1.2    Top 1.0     Top 1.2
============================================  ==========  ==========  ==========  ==========
synthesized netlist                           23,228      23,200      20,573      11,709
clock trees                                   880         952         725         618
reset, scan-enable and test-mode trees        1,798       906         1,585       557
fanout of other nets over 8 loads             966         891         1,235       1,028
long wires, slew and load limits              15          294         223         655
setup repair, under 2 ns of slack             197         202         302         151
buffers on paths with 2 ns of slack or more   532         212         1,085       334
hold into SRAM inputs                         180         30          152         149
hold behind partition outputs                 0           0           137         7
hold on scan data                             52          14          450         4
hold at ports and other registers             28          175         226         127
port buffers                                  140         140         262         340
tie cells                                     269         573         231         345
spare groups                                  560         572         820         708
antenna diodes                                83          82          5           23
rebuilt logic                                 111         205         503         230
final database                                28,129      28,448      27,440      17,081
============================================  ==========  ==========  ==========  ==========

3 Power
=======

The sign-off's power at the workload (typical corner) was split by
``make power-breakdown`` (``scripts/power_breakdown.py``) by unit and by
class. Release 1.1's partition drew 30.51 mW, of which 14.93 mW were the
registers' clock pins and 5.54 mW the clock network. Inside the
transform, the delay lines alone were 1,054 free-running flip-flops that
drew 5.4 mW. The top drew 135.40 mW in all, of which 122.02 mW were the
four partitions. The tables of both runs are given in section 6.

4 Outline
=========

The partition's core is sized at the floorplan from the synthesized
netlist for 52.9%, so that the die stays within the specification's
goal of 1.7e6 um2: at 52% the ring multiplexers took it to 1.723e6 um2.
The final partition reads 52.68%. The top's strip is sized from its
cells at 50% and grown until the die is within 4:3 and 3.5% (1.378:1).
The ring's two TopMetal2 sides stand 5 um apart, and the unshielded
TM2.bR check of ``scripts/tm2_wide_space.drc`` finds no pair on the
top's GDS, against 4 on release 1.1's. The partition's LEF carries the
antenna figures of its ``clk`` pin, which the top's router reads.

The top's spares come from the far flip-flop pass alone, 177 groups,
with every flip-flop within 80 um. That is 4.1% of the top's 17,081
cells, over the project's window of 1.5 to 3%, and 2.2% of the
block's instances, so the top's share is listed in ``signoff/pending``.

5 Failed on the way
===================

The attempts that failed or were left out are listed below.

* Placement with its own buffering left on (``-keep_resize_below_overflow
  0.2``) grew the trees again and left 411 buffers on 2 ns paths.
* ``repair_timing -recover_power`` changed nothing.
* A tree root at the sinks' centroid let repair add a sixth and seventh
  level at the top, so roots stand beside their drivers.
* Lock-up latches only between clock-gate branches left 17 hold cells on
  other links at the top, so latches follow clock-tree leaves.
* Tree and tie nets named like their cells had no parasitics at
  sign-off (1,398 nets), and were renamed.
* The partition's mutation draw fell to 80% (bar 85%), because the
  ring entries, written under one gated clock each, were read as a
  memory that the prover cannot model. Each entry became a register of
  its own block.
* The top at a 52% strip left an open beside the results SRAM and 211
  antenna violations, so the strip is sized at 50%.
* The routed repair's first round is undone at both levels, because
  legalization cannot fill a two-site gap beside decap (DPL-0002). The
  round was already undone so at 5ce5863, and the margins hold without
  it. It is not cured.

6 Whole run
===========

The whole run is recorded in this section once it ends.
