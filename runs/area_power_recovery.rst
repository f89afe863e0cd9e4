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
planned control trees               buffers, part / top         1,811 / 1,781                906 / 579
                                    levels, part / top          14 / 26                      5 / 6
shared tie cells                    ties of 568 tied pins       830 (one a pin)              125
idle buffer removal                 2 ns buffers, part / top    494 / 1,492                  212 / 335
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

The changes took the top's own logic from 27,397 to 16,894 placed
cells, below its ceiling of 22,000. The partition went from 28,157 to
28,448, over its ceiling of 26,500, and the block from 140,025 to
130,686, over its ceiling of 128,000. The partition's count is listed in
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
212 and 335 against 150 and 300. Each one that the removal kept is
written to ``build/<level>/5_route_idle_buffers.tsv`` with the limit
that kept it: a merged net over 7 loads, an inverter with logic loads,
hold, a macro pin or a wire over 400 um.

The cause table of the final databases is given below against release
1.0's (specification, section 9.1).

============================================  ==========  ==========  ==========  ==========
Cause                                         Part 1.0    Part 1.2    Top 1.0     Top 1.2
============================================  ==========  ==========  ==========  ==========
synthesized netlist                           23,228      23,200      20,573      11,761
clock trees                                   880         952         725         645
reset, scan-enable and test-mode trees        1,798       906         1,585       557
fanout of other nets over 8 loads             966         891         1,235       917
long wires, slew and load limits              15          294         223         644
setup repair, under 2 ns of slack             197         202         302         100
buffers on paths with 2 ns of slack or more   532         212         1,085       335
hold into SRAM inputs                         180         30          152         141
hold behind partition outputs                 0           0           137         20
hold on scan data                             52          14          450         4
hold at ports and other registers             28          175         226         170
port buffers                                  140         140         262         340
tie cells                                     269         573         231         347
spare groups                                  560         572         820         708
antenna diodes                                83          82          5           22
rebuilt logic                                 111         205         503         183
final database                                28,129      28,448      27,440      16,894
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
with every flip-flop within 80 um. That is 4.2% of the top's 16,894
cells, over the project's window of 1.5 to 3%, and 2.3% of the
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
* The first whole run from a clean clone, at commit d7b5727, stopped the
  top's constraints: the apb_pclk delays of ``scan_in[95]`` and
  ``scan_out[95]`` carry a reference pin and cannot replace the clk
  delays that ``scan_in*`` had set before them, and the sign-off's sdc
  check refused the file. The clk delays now name the other ports only.
* The second, at commit 226486b, gave ``SIGNOFF OPEN`` at the partition
  (its cell goal) and ``SIGNOFF FAIL`` at the top on two checks. The
  crossing check found an entry that matched nothing: the apb_pclk
  chain's last flip-flop into ``scan_out``, which was a crossing while
  ``scan_out[95]`` was timed against clk and is none now. The electrical
  check found the test-mode pins of ``u_part2`` and ``u_part0`` at
  2.723 and 2.614 ns of slew at slow, against the partition model's
  2.507 ns, and one scan link of 301.4 fF on a 0.3 pF buffer. The
  test-mode tree had grouped both pins with the strip's clock gates
  under one ``sg13g2_buf_2`` at (1,665.6, 344.0) um, a net of 0.69 pF
  over 3,300 um. The flow read 1.08 ns there, since it times with the
  kit's Liberty (revision 0.1.4), while the sign-off reads the
  platform's (revision 0.1.3), whose ``sg13g2_buf_2`` gives 2.27 ns at
  that load; the flow's own extraction and the sign-off's SPEF differ by
  only 7% on that net. Each partition pin on a reset, scan-enable or
  test-mode net farther than 600 um from the net's driver now gets a
  chain of repeaters along the strip and up the side margin. A first
  chain of ``sg13g2_buf_4`` every 600 um took the trees' deepest paths
  to 10 and 12 levels, against the target of 6, so the chain is of
  ``sg13g2_buf_16`` at most 2,400 um apart, one or two stages. The top's
  ECO stage now counts a net whose extracted load times the sign-off's
  1.12 capacitance factor at slow is over its driver's limit as a miss;
  run on the database of 226486b it flagged that scan link (0.272 pF,
  0.305 pF with the factor) and no other unheld net.
* A third try at the top's spare share, after the partitions' grid (201
  groups) and the far flip-flop pass (177): a greedy cover that takes,
  at each step, the point of a 12 um lattice outside the partitions that
  reaches the most flip-flops not yet within 72 um. At global placement
  it took 157 groups, but legalization moved the strip's flip-flops so
  that 23 more followed, 180 in all (4.19% of 17,174 cells), and 5
  flip-flops ended beyond 80 um. It was left out (trial at commit
  96aacb6, not committed).

6 Whole run
===========

6.1 Sign-off
------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
79253c6 with the lock folder beside it, in 3,317 s on 8 cores, and
rebuilt both levels from the RTL. Its databases are the working build's
bit for bit (``7_eco.def`` SHA-256 2751855f... for the partition and
9a157493... for the top). The verdicts and figures are those below.

=============================  ==============================  ==============================
Figure                         ``hpe_part``                    ``hpe_top``
=============================  ==============================  ==============================
verdict                        SIGNOFF OPEN, 28 passed,        SIGNOFF OPEN, 29 passed,
                               open: goals (placed cells)      open: levels (the partition's
                                                               run is open)
setup at slow, every mode      +1.125 ns                       +0.740 ns
hold at fast, every mode       +0.130 ns                       +0.101 ns
power at the workload          25.78 mW                        116.28 mW with partitions
goals                          4 of 5 (placed cells 28,448     7 of 7
                               against 26,500)
bench latency                  2,468 cycles                    2,468 cycles
=============================  ==============================  ==============================

The project's checks, which the same ``make signoff`` ran on the same
databases, gave the results below. Cell count and spares fail, as
``signoff/pending`` lists.

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
scan shift                  pass: 4,878 flip-flops and 32 lock-up latches in the
                            partition, 22,088 and 132 in the block
four-state reset            pass on the RTL and the netlist
clock-gate enables          pass, 12 runs
cell count                  fail: partition 28,448 (ceiling 26,500), top 16,894
                            (22,000), block 130,686 (128,000)
spares                      fail: the top's share 4.19% (window 1.5 to 3.0%); the
                            partition 2.01%; farthest flip-flop 68.0 and 75.6 um
decap                       pass: 44.45% and 44.08% of standard-cell area
summed static drop          pass: VDD 0.061% + 0.401%, 0.578% at 1.25 times the
                            power; VSS 0.030% + 0.307%, 0.422%
flat timing                 pass: setup +0.597 ns at slow, hold +0.085 ns at fast,
                            in every mode
==========================  ==========================================================

``signoff run --release`` on the partition (the same databases, built
at commit 226486b, whose partition is unchanged) gave ``SIGNOFF FAIL``
on the goals check alone, with 29 checks passed and the record among
them, since a release allows nothing open. On the top of the run above
it gave ``SIGNOFF FAIL`` on the levels check alone (30 passed, the
record among them): ``build/signoff/hpe_part/report.json says OPEN``.

The stricter copy of the kit's antenna deck (run record *Antennas
across the partition's edge*) ran on the filled GDS of both levels of the run above, one core
each: no marker at the partition (424 s) or the top (944 s).

``make handoff HANDOFF_RELEASE=1 HANDOFF_RUN='make signoff at 79253c6'``
ran from a clean checkout of commit 9e69b0d with the run's build linked
in. It wrote every view and a manifest naming that commit, the run and
both levels' ``SIGNOFF OPEN``, and ended ``HANDOFF INCOMPLETE`` because
its spare check fails on the top's share. Its GDS check passed once it
compared each level's fill with its fill step's report: the partition's
fill step laid no Activ square, which the earlier rule of some fill on
every layer refused.

The rows ``release12_*`` of ``runs/runs.csv`` give the sign-off slack
of this run and of the run at 226486b, and the flow's own timing of the
first chain trial.

6.2 Faults found by the whole runs
----------------------------------

The two earlier whole runs of this release (commits d7b5727 and 226486b)
found the faults of section 5's last two entries: the scan ports'
input delays, a crossing entry that no longer matched, the test-mode
slew at two partition pins and one scan link's capacitance. The fixes
are the commits between 226486b and 79253c6, and the run above passes
each of those checks.

6.3 Power before and after
--------------------------

``make power-breakdown`` split the sign-off's power at the workload
(typical corner) by unit and class. Release 1.1's figures come from its
rebuild by ``make release RELEASE=bd634a1`` (goals ``gds-part
abstract-part gds-top eco1 gds-eco1``, 585 s, then ``eco1-sources``) and
``make release-checks RELEASE_CHECKS=power,ir`` on its partition and its
ECO's top. That top's run found no whole run of the partition beside it
and counted the partitions at 0 mW, so its table is the top's own power,
and the block's is that plus four times the partition's 30.51 mW:
135.40 mW, as release 1.1's record gives. Release 1.2's are from the run
of section 6.1.

Release 1.1, partition::

   Power of build/release/bd634a1c6d43/tree/build/signoff_checks/hpe_part by unit and class (mW)
   unit                  clock network  register clock pins                logic                 SRAM              leakage      total   share
   u_fft                         2.692               10.212                3.802                0.000                0.003     16.709   54.8%
   u_banks                       1.447                2.139                0.491                0.000                0.001      4.078   13.4%
   u_bank2                       0.009                0.000                0.001                1.345                0.000      1.355    4.4%
   u_bank0                       0.000                0.000                0.000                1.347                0.000      1.348    4.4%
   u_bank3                       0.020                0.000                0.002                1.312                0.000      1.336    4.4%
   u_bank1                       0.000                0.000                0.000                1.312                0.000      1.312    4.3%
   layout                        0.539                0.689                0.015                0.000                0.027      1.270    4.2%
   u_lb                          0.369                0.592                0.084                0.000                0.001      1.046    3.4%
   u_sideband                    0.161                0.538                0.259                0.000                0.001      0.960    3.1%
   hpe_part                      0.214                0.448                0.013                0.000                0.000      0.676    2.2%
   u_mbist                       0.067                0.208                0.005                0.000                0.000      0.280    0.9%
   u_ctrl                        0.025                0.095                0.005                0.000                0.000      0.125    0.4%
   u_reset_sync                  0.000                0.010                0.000                0.000                0.000      0.010    0.0%
   total                         5.544               14.932                4.678                5.317                0.034     30.506
   share                         18.2%                48.9%                15.3%                17.4%                 0.1%

Release 1.1, the top's own power (13.38 mW)::

   Power of build/release/bd634a1c6d43/tree/build/signoff_checks/hpe_top_eco1 by unit and class (mW)
   unit                         clock network  register clock pins                logic                 SRAM              leakage      total   share
   layout                               1.749                1.005                0.005                0.000                0.023      2.782   20.8%
   u_router                             0.722                0.991                0.783                0.000                0.000      2.497   18.7%
   u_combine                            0.654                1.572                0.243                0.000                0.002      2.471   18.5%
   u_capture                            0.480                0.796                0.104                0.000                0.000      1.380   10.3%
   u_tilt                               0.574                0.702                0.004                0.000                0.000      1.281    9.6%
   u_store                              0.214                0.448                0.001                0.000                0.000      0.664    5.0%
   u_apb                                0.170                0.266                0.006                0.000                0.000      0.442    3.3%
   u_bist                               0.043                0.253                0.000                0.000                0.000      0.296    2.2%
   u_mbist_weights                      0.101                0.188                0.000                0.000                0.000      0.290    2.2%
   u_weights                            0.006                0.000                0.001                0.247                0.000      0.254    1.9%
   u_mbist_results                      0.056                0.177                0.000                0.000                0.000      0.233    1.7%
   u_stream                             0.037                0.146                0.002                0.000                0.000      0.185    1.4%
   u_regs                               0.097                0.058                0.008                0.000                0.001      0.164    1.2%
   u_tap                                0.045                0.076                0.000                0.000                0.000      0.122    0.9%
   u_cordic                             0.034                0.074                0.005                0.000                0.001      0.114    0.9%
   u_results                            0.009                0.000                0.000                0.083                0.000      0.092    0.7%
   u_part3                              0.019                0.000                0.000                0.000                0.000      0.019    0.1%
   u_part2                              0.019                0.000                0.000                0.000                0.000      0.019    0.1%
   u_portb_clock                        0.002                0.014                0.002                0.000                0.000      0.018    0.1%
   u_part0                              0.017                0.000                0.000                0.000                0.000      0.017    0.1%
   u_part1                              0.011                0.000                0.000                0.000                0.000      0.012    0.1%
   u_clk_reset                          0.000                0.010                0.000                0.000                0.000      0.010    0.1%
   u_capture_weights                    0.002                0.003                0.000                0.000                0.000      0.005    0.0%
   u_apb_reset                          0.000                0.004                0.000                0.000                0.000      0.004    0.0%
   u_tap_reset                          0.000                0.003                0.000                0.000                0.000      0.003    0.0%
   u_capture_results_a                  0.002                0.000                0.000                0.000                0.000      0.002    0.0%
   u_capture_results_b                  0.002                0.000                0.000                0.000                0.000      0.002    0.0%
   total                                5.062                6.790                1.164                0.331                0.029     13.375
   share                                37.8%                50.8%                 8.7%                 2.5%                 0.2%

Release 1.2, partition, against release 1.1's::

   Power of /var/cache/v12/final2/build/signoff/hpe_part by unit and class (mW)
   unit                  clock network  register clock pins                logic                 SRAM              leakage      total   share
   u_fft                         2.102                6.842                3.861                0.000                0.003     12.808   49.7%
   u_banks                       1.114                1.424                0.471                0.000                0.001      3.010   11.7%
   layout                        0.707                0.710                0.007                0.000                0.028      1.452    5.6%
   u_bank2                       0.009                0.000                0.001                1.340                0.000      1.350    5.2%
   u_bank0                       0.000                0.000                0.001                1.342                0.000      1.343    5.2%
   u_bank3                       0.021                0.000                0.001                1.306                0.000      1.328    5.2%
   u_bank1                       0.000                0.000                0.001                1.305                0.000      1.306    5.1%
   u_lb                          0.339                0.606                0.082                0.000                0.001      1.028    4.0%
   u_sideband                    0.181                0.532                0.247                0.000                0.001      0.961    3.7%
   hpe_part                      0.342                0.454                0.012                0.000                0.000      0.808    3.1%
   u_mbist                       0.051                0.204                0.003                0.000                0.000      0.257    1.0%
   u_ctrl                        0.020                0.095                0.005                0.000                0.000      0.120    0.5%
   u_reset_sync                  0.000                0.010                0.000                0.000                0.000      0.010    0.0%
   total                         4.887               10.876                4.690                5.294                0.035     25.782
   share                         19.0%                42.2%                18.2%                20.5%                 0.1%

   Against the baseline (mW)
                             baseline  this run    change
   clock network                5.544     4.887    -0.658
   register clock pins         14.932    10.876    -4.055
   logic                        4.678     4.690    +0.012
   SRAM                         5.317     5.294    -0.024
   leakage                      0.034     0.035    +0.001
   u_fft                       16.709    12.808    -3.901
   u_banks                      4.078     3.010    -1.068
   u_bank2                      1.355     1.350    -0.005
   u_bank0                      1.348     1.343    -0.005
   u_bank3                      1.336     1.328    -0.007
   u_bank1                      1.312     1.306    -0.006
   layout                       1.270     1.452    +0.182
   u_lb                         1.046     1.028    -0.018
   u_sideband                   0.960     0.961    +0.001
   hpe_part                     0.676     0.808    +0.133
   u_mbist                      0.280     0.257    -0.023
   u_ctrl                       0.125     0.120    -0.006
   u_reset_sync                 0.010     0.010    -0.000
   total                       30.506    25.782    -4.724

Release 1.2, top with the four partitions (the top's own 13.15 mW)::

   Power of /var/cache/v12/final2/build/signoff/hpe_top by unit and class (mW)
   unit                         clock network  register clock pins                logic                 SRAM                block              leakage      total   share
   u_part2                              0.031                0.000                0.000                0.000               25.782                0.000     25.814   22.2%
   u_part1                              0.026                0.000                0.000                0.000               25.782                0.000     25.808   22.2%
   u_part0                              0.023                0.000                0.001                0.000               25.782                0.000     25.806   22.2%
   u_part3                              0.022                0.000                0.000                0.000               25.782                0.000     25.805   22.2%
   u_combine                            0.953                1.583                0.266                0.000                0.000                0.001      2.803    2.4%
   u_router                             0.592                0.992                0.905                0.000                0.000                0.000      2.489    2.1%
   layout                               1.373                0.877                0.008                0.000                0.000                0.016      2.273    2.0%
   u_capture                            0.301                0.801                0.103                0.000                0.000                0.000      1.205    1.0%
   u_tilt                               0.399                0.703                0.004                0.000                0.000                0.000      1.106    1.0%
   u_store                              0.280                0.453                0.002                0.000                0.000                0.000      0.735    0.6%
   u_apb                                0.187                0.266                0.006                0.000                0.000                0.000      0.460    0.4%
   u_weights                            0.013                0.000                0.000                0.419                0.000                0.000      0.432    0.4%
   u_bist                               0.117                0.254                0.000                0.000                0.000                0.000      0.371    0.3%
   u_mbist_weights                      0.088                0.188                0.000                0.000                0.000                0.000      0.276    0.2%
   u_mbist_results                      0.061                0.177                0.000                0.000                0.000                0.000      0.239    0.2%
   u_stream                             0.066                0.147                0.003                0.000                0.000                0.000      0.216    0.2%
   u_regs                               0.072                0.057                0.003                0.000                0.000                0.001      0.133    0.1%
   u_tap                                0.040                0.076                0.000                0.000                0.000                0.000      0.116    0.1%
   u_results                            0.018                0.000                0.000                0.083                0.000                0.000      0.102    0.1%
   u_cordic                             0.007                0.023                0.011                0.000                0.000                0.000      0.040    0.0%
   u_portb_clock                        0.002                0.015                0.002                0.000                0.000                0.000      0.018    0.0%
   u_clk_reset                          0.000                0.010                0.000                0.000                0.000                0.000      0.010    0.0%
   u_capture_weights                    0.002                0.005                0.000                0.000                0.000                0.000      0.007    0.0%
   u_apb_reset                          0.000                0.004                0.000                0.000                0.000                0.000      0.004    0.0%
   u_tap_reset                          0.000                0.003                0.000                0.000                0.000                0.000      0.003    0.0%
   u_capture_results_a                  0.002                0.000                0.000                0.000                0.000                0.000      0.002    0.0%
   u_capture_results_b                  0.002                0.000                0.000                0.000                0.000                0.000      0.002    0.0%
   total                                4.675                6.634                1.315                0.502              103.129                0.020    116.275
   share                                 4.0%                 5.7%                 1.1%                 0.4%                88.7%                 0.0%

The partition's saving is in the registers' clock pins (-4.06 mW) and
the clock network (-0.66 mW), almost all of it in the transform
(-3.90 mW) and the banks (-1.07 mW): the delay lines' rings and the
bank command gates. The SRAMs, the logic and leakage are unchanged. At
the top, the CORDIC fell from 0.114 to 0.040 mW and the clock network
from 5.06 to 4.68 mW, while the combine on one lane drew 2.80 mW against
2.47 mW. The block draws 116.28 mW, 19.12 mW less than release 1.1's
135.40 mW and within the goal of 128 mW; the partition's 25.78 mW is
within 28.5 mW.

6.4 Pictures
------------

``make pictures`` drew the layouts of the run above into
``doc/images``: ``hpe_part_routed.png`` and ``hpe_top_routed.png``, and
the placed databases in ``hpe_part_placed.png`` and
``hpe_top_placed.png``.

.. image:: ../doc/images/hpe_part_routed.png
   :width: 480
   :alt: routed partition of release 1.2

.. image:: ../doc/images/hpe_top_routed.png
   :width: 480
   :alt: routed top of release 1.2
