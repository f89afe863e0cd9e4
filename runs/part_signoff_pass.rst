==================================
Partition sign-off from make signoff
==================================

``make signoff SIGNOFF_ARGS=--record`` was run in a clean clone of commit
57b0d7e with an empty ``build/``. It stopped at the top's clock tree,
which loads the partition's fast view before make had written it. The
Makefile was corrected (commit a093e9c), the clone pulled, and make went
on in the same ``build/``. The partition's databases and views from the
first call were kept, since no input of theirs had changed.

The whole sign-off run of ``hpe_part`` then passed:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 153 s
   PASS  electrical   28 of 28 items passed, 146 s
   PASS  lvs          10 of 10 items passed, 324 s
   PASS  ir           2 of 2 items passed, 720 s
   PASS  mutants      2 of 2 items passed, 972 s
   PASS  drc          3 of 3 items passed, 1110 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hpe_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The density rules, which had failed every earlier run (Metal2 26.7% and
Metal3 28.4% against 35%, TopMetal2 0% against 25%), pass with the fill
of 1, 2 and 5 um shapes between the routes and the TopMetal2 fill
between the lanes of the top's straps. The kit's density deck, run alone
on the same GDS, reads the following.

==========  ============  ============  ==========
Layer       Before        After         Minimum
==========  ============  ============  ==========
Metal2      26.7%         39.0%         35%
Metal3      28.4%         41.0%         35%
TopMetal2   0%            30.4%         25%
==========  ============  ============  ==========

The run's main figures are given below.

================================  ==================
Figure                            Value
================================  ==================
setup slack, slow (every mode)    +1.267 ns
hold slack, fast (every mode)     +0.093 ns
clock latency / skew              1.372 / 0.168 ns
static drop at workload power     0.080% (limit 0.7%)
power (workload)                  30.3 mW
placed cells / utilization        28,129 / 53.19%
line / branch coverage            99.8% / 99.2%
mutants caught (all / control)    86.7% / 85.0%
================================  ==================

Seven mutants survive (listed in the run's log). Those on clock-gate
enables and on the SRAM's read enable change power only, and the others
(``ifft8`` drain count, ``bank_ctrl`` capture, ``fft32`` busy, the BIST
engine's state reset, the reset synchronizer's first stage) have no
better test yet.
