==============================
Top sign-off from make signoff
==============================

``make signoff SIGNOFF_ARGS=--record`` ran twice in the clean clone. The
first call, at commit a093e9c, built both levels from an empty ``build/``
(the record *Partition sign-off from make signoff* says how it was
restarted once). The
second, at commit a3d2544, took the new fill of commit 5b060df, redid both
GDS files and both whole runs, and wrote ``runs/signoff.csv``. Both gave
``SIGNOFF PASS`` for the partition. The top's verdicts are below.

.. code-block:: text

   a093e9c:  SIGNOFF FAIL hpe_top (not signed off): 27 passed; failed: ir; open: drc, electrical
   a3d2544:  SIGNOFF OPEN hpe_top (not signed off): 27 passed; open: ir, drc, electrical

   OPEN  electrical   22 of 28 items passed
           fail slew/func/slow_1p08V_125C: 5 pins over; worst rebuffer5265/A 2.997 ns (at most 2.507)
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.9317 % (at most 0.9), 47.2 mV at u_part2 (947.4, 1989.32)
   OPEN  drc          3 of 4 items passed, 1302 s
           fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines ...' at (1762.80, 1441.18)
   PASS  lvs          12 of 12 items passed
   PASS  levels       1 of 1 items passed

Between the two calls the global Activ density rule (AFil.g), which had
failed at a093e9c, came to pass with the 5 um Activ fill squares. The
TM2.bR marker stayed where it was although the top-metal fill now keeps
5 um from drawn wires, so it lies between drawn shapes beside a supply
strap in the middle channel. The static drop (run record *Top static
drop*) and the slew misses (*Top slew on the crossing wires*) are
unchanged.

The following table gives the top's main figures from the second run.

==================================  ====================
Figure                              Value
==================================  ====================
setup slack, slow, every mode       +0.619 ns
hold slack, fast, every mode        +0.103 ns
clock latency / skew                2.722 / 0.316 ns
power with the partitions           134.6 mW
static drop VDD / VSS               3.93% / 2.17%
line / branch coverage              99.7% / 99.1%
mutants caught (all / control)      86.7% / 75.0%
==================================  ====================

The project's checks after the second run passed for scan shift, the
four-state reset on the RTL and the netlists, cell counts, spares, decap
and flat timing (+0.576 ns setup, +0.073 ns hold), and failed for the
drop across both levels (VDD 5.01% at 1.25 times the workload's power).
