======================
Rebuilding release 1.1
======================

1 Rebuild
=========

Release 1.1 (commit bd634a1) was exported by ``make release`` of commit
c3dd269 into ``build/release/bd634a1c6d43/tree`` and built there by that
commit's own Makefile, in two partial tries, one after the other on four
cores (``LAYOUT_CPUS=8-11 LAYOUT_THREADS=4 SYNTH_THREADS=4``). The first
try built both levels' synthesis with the partition's layout and views in
between, and the patched copy and reference netlist of ECO 1::

   make release RELEASE=bd634a1 RELEASE_LOCK=<lock of release 1.1> \
     RELEASE_GOAL='synth-part abstract-part synth-top eco1-sources synth-eco1'
   release bd634a1c6d43, make synth-part abstract-part synth-top eco1-sources synth-eco1: exit 0 after 46 s

The second try built on in the same tree up to the filled GDS of the
partition, of release 1.0's top and of ECO 1::

   make release RELEASE=bd634a1 RELEASE_GOAL='gds-part gds-top eco1 gds-eco1'
   release bd634a1c6d43, make gds-part gds-top eco1 gds-eco1: exit 0 after 445 s

Most of the second try's time went to the density fill of the three
GDS, which runs on one core.

The lock of release 1.1 differs from the lock of release 1.2 in
``tb/hpe_tb.sv`` and ``tb/checks/reset_x_tb.sv``, because release 1.1
kept revision 1's bench and held revision 2's as a patch in ``eco/``. The
folder given as ``RELEASE_LOCK`` was the lock of release 1.2 with these
two files taken from commit bd634a1. Every other locked file is the same
at both commits. The target of these runs copied that folder beside the
tree from ``RELEASE_LOCK``. The target now leaves the lock folder to be
placed by hand, and builds and checks the same way.

2 Results
=========

The rebuilt files were compared with the build kept from the whole
``make signoff`` of release 1.1 at commit d006d0f. The comparison is
listed below.

====================================  ============  ============  =======================
File                                  Rebuilt       Kept (1.1)    Outcome
====================================  ============  ============  =======================
``build/hpe_part/synth.v``            2911709d3f6e  2911709d3f6e  equal
``build/hpe_top/synth.v``             e9476973e2bf  e9476973e2bf  equal
``build/hpe_top_eco1/synth.v``        c960cdb2c15c  c960cdb2c15c  equal
``build/hpe_part/6_final.def``        9370b28ba349  9370b28ba349  equal
``build/hpe_part/hpe_part.lef``       6c76b38e35b2  6c76b38e35b2  equal
``build/hpe_part/hpe_part_slow.lib``  e8e8a4fac958  e8e8a4fac958  equal
``build/hpe_top/7_eco.def``           b8634d04ba05  b8634d04ba05  equal
``build/hpe_top_eco1/7_eco1.def``     c12c9a5b32bf  c12c9a5b32bf  equal
``build/hpe_part/7_final.gds``        027a5f6178fe  14fec4650507  equal but for the dates
``build/hpe_top/7_final.gds``         9797cd04e19f  9a538c792e49  equal but for the dates
``build/hpe_top_eco1/7_final.gds``    a134b6d89ddd  44964037a213  equal but for the dates
====================================  ============  ============  =======================

The columns give the first digits of each file's SHA-256. The GDS files
have the same sizes and differ only in the dates of the library header
and of each cell header (216 records in the partition, 366 at the top
and 367 in ECO 1), which the writer sets to the time of the run. With those dates blanked in both files, the SHA-256 of
each pair is equal. The comparison was made once by hand and is not a
check of the project.

The sign-off's checks were then run on the three configurations of the
exported tree by ``make release-checks``, each into its own output
folder under the tree's ``build/signoff_checks``, with ``-j 4`` in the
rows with ``bench`` and the partition's checks (commit dbdf9b0). Their verdicts
are listed below.

============================================  ==============  =============  =================  ======
Checks                                        ``hpe_part``    ``hpe_top``    ``hpe_top_eco1``   Time
============================================  ==============  =============  =================  ======
lock, design                                  2 passed        2 passed       2 passed           5 s
lock, design, bench                           3 passed        3 passed       3 passed           95 s
lock, with the lock of release 1.2            failed          failed         failed             2 s
equiv, slack, electrical, clocks              4 passed        not run        not run            164 s
============================================  ==============  =============  =================  ======

Every run that passed ended with ``SIGNOFF PARTIAL``, since ``--only``
leaves the other checks out. The lock check against the lock of release
1.2 failed on the two bench files, as expected::

   fail files: 2 of 66 locked files are missing or changed: tb/checks/reset_x_tb.sv, tb/hpe_tb.sv

At both tops the bench ran its 12 runs, with ``unmapped`` and ``ident``
behind ``reset_apb`` and ``reset_jtag`` in ECO 1's patched bench, and its
figures (frame interval 9,216 cycles, latency 2,343 cycles and the power
window) equal those of the kept run. The partition's 35
figures of ``equiv``, ``slack``, ``electrical`` and ``clocks`` equal the
kept run's, as does the text of each of their 109 items, for example
setup +1.268 ns at slow and hold +0.103 ns at fast.

3 Not run
=========

The whole ``make signoff`` of release 1.1 was not run. It takes about
105 minutes (the kept run's three sign-off reports were written 30
minutes apart), and the top's DRC alone needs about 32 GB. The following
were therefore not run on the rebuilt tree:

* every sign-off check of ``hpe_top`` and ``hpe_top_eco1`` beyond
  ``lock``, ``design`` and ``bench``, among them DRC, LVS, antennas,
  slack, drop and the frozen check of the ECO;
* the partition's coverage, mutants, gate-level simulation, DRC, LVS,
  antennas, grid, drop and power;
* the project's checks (``make checks``, ``make checks-eco1``,
  ``make check-eco1-gds``) and the hand-off (``make handoff-eco1``).

Release 1.0 (commit 81b172c) was tried only through both levels'
synthesis with the partition's views between them, by ``make release``
of commit dbdf9b0 with the same lock folder, since the locked files are
the same at both release commits::

   make release RELEASE=81b172c RELEASE_LOCK=<lock of release 1.1> \
     RELEASE_GOAL='synth-part abstract-part synth-top'
   release 81b172c76149, make synth-part abstract-part synth-top: exit 0 after 74 s

Both netlists and the partition's LEF equal those of the kept build, and
``lock``, ``design`` and ``bench`` passed on ``hpe_part`` and ``hpe_top``
(37 and 40 s). Nothing later of release 1.0 was run.

4 Unit benches on the released RTL
==================================

The unit benches of the APB registers and the TAP were brought to
revision 2 at commit dec3845 and run by ``make unit-benches`` on the RTL
and on two kinds of bad input. The first is the RTL of commit bd634a1,
which is revision 1 (``git archive bd634a1 rtl`` into a scratch folder
and ``RTL_FILE_LIST`` pointed at it). The second is a copy of the
current RTL with one edit each, for the checks that hold in both
revisions. The outcome is listed below.

============================================  ===================================================
Check                                         Seen to fail on
============================================  ===================================================
``ID`` 0x4850_4502, five reads                revision 1 (reads 0x4850_4501)
every unmapped word read and written,         revision 1 (458 of 458 without ``apb_pslverr``,
refused at once                               7 to 8 wait states)
no unmapped transfer crosses to ``clk``       revision 1 (458 crossed)
byte lanes of 0x02C, 0x03C, 0x080, 0x3FC      revision 1
unmapped in a back-to-back sequence           revision 1 (8 of 8, and 14 requests crossed
                                              against 6)
unmapped during BIST, after ``rst_n``,        revision 1
after ``apb_presetn`` and idle
TAP ``IDCODE`` 0x2485_0001, four scans        revision 1 (captures 0x1485_0001)
registers unchanged after the sweep           bridge passing 0x080 to 0x3FC and CARRIER decoded
                                              from word bit 4 (16 CARRIER reads)
weights unchanged after the sweep             bridge passing 0x080 to 0x3FC and WEIGHTS also
                                              decoded from address bit 9 (words 128 and 254)
``apb_prdata`` 0 on every refusal             refusal driving the held read data (493 errors)
unmapped refused while ``rst_n`` is low       bridge without the ``clk``-side reset and unmapped
                                              terms in its refusal (one wait state)
unmapped in the first cycle after             bridge without its path for a transfer left open
``apb_presetn``, at most two wait states      (never completed)
mapped transfers of the back-to-back          accepted register accesses ending with
sequence, REGION next to the ranges           ``apb_pslverr`` (94 errors), and REGION reset
                                              0x0007_85E2 (18 errors)
RESULTS read with two wait states above       RESULTS port read held one cycle longer
0x3FC and in the sequence                     (three wait states)
============================================  ===================================================

The checks of unmapped accesses while ``rst_n`` is low and in the first
cycle after ``apb_presetn`` pass on revision 1, which refuses every
address in both cases (*Thaw-HPE ports and registers*, section 4.3),
and the "no effect" checks pass on it because revision 1 ignored those
writes. Both benches pass on the current RTL, and every other bench of
``tb/unit`` passes on it unchanged (28 of 28 runs).

5 Second rebuild, for power
===========================

On a new machine, with no build kept, release 1.1 was rebuilt once more
from commit bd634a1 by ``make release`` of commit 77a58e5, on four
cores of their own while the whole run of release 1.2 ran on the
others::

   make release RELEASE=bd634a1 RELEASE_GOAL='gds-part abstract-part gds-top eco1 gds-eco1' \
     LAYOUT_CPUS=8-11 LAYOUT_THREADS=4 SYNTH_THREADS=4
   release bd634a1c6d43, make gds-part abstract-part gds-top eco1 gds-eco1: exit 0 after 585 s
   make release RELEASE=bd634a1 RELEASE_GOAL=eco1-sources
   release bd634a1c6d43, make eco1-sources: exit 0 after 0 s

``make release-checks RELEASE_CHECKS=power,ir`` then ran the power and
drop checks on the partition and on the ECO's top, for the power
breakdown of run record *Area and power recovery, release 1.2*,
section 6.3:

.. code-block:: text

   release bd634a1c6d43, hpe_part --only power,ir: SIGNOFF PARTIAL hpe_part (not signed off): 2 passed; ... exit 0 after 230 s
   release bd634a1c6d43, hpe_top_eco1 --only power,ir: SIGNOFF FAIL hpe_top_eco1 (not signed off): 0 passed; failed: power, ir; ... exit 1 after 26 s
   release bd634a1c6d43, hpe_top_eco1 --only power,ir: SIGNOFF PARTIAL hpe_top_eco1 (not signed off): 2 passed; ... exit 0 after 215 s

The first try of the top failed because the ECO's bench sources had
not been made (``eco1-sources``). The partition read 30.506 mW, as
release 1.1's record gives. The top's run found no whole run of the
partition under ``build/signoff`` and counted the four partitions at
their Liberty power, 0 mW, so it gave the top's own 13.375 mW; with the
partition's 30.506 mW four times, the block's 135.40 mW of the record.
A third run of the top, with the partition's partial run copied to
``build/signoff/hpe_part``, gave the same 13.375 mW.
The lock check was not run on this rebuild.
