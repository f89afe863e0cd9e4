==================================
Port repairs and scan enable, 1.3
==================================

Release 1.3 is release 1.2 with three repairs at the top's ports, laid
out once by a new run of the flow. The partition's RTL is unchanged, and
its databases are those of release 1.2 bit for bit. This record gives
each defect, its cause and repair, the directed test that shows it, the
new check of scan enable in shift, and the whole run.

1 Padding after an early line
=============================

Frames at the rated pace with line L+1 of frame 1 starting 68 cycles
after line L were padded from L+1 as case c (specification, section
3.3). The generated lines kept 72 cycles from line L, so generated line
127 started 4 cycles after the camera's, and the framer left its padding
as soon as that line's 64 pairs were out. Frame 2, whose line 0 kept 72
cycles from the camera's line 127, was accepted, and its line 0, 68
cycles after generated line 127, was taken as an early line. Every later
frame repeated it. A frame cut in lines 100 to 126 and followed 1 to 8
cycles after its last generated pair was padded whole in the same way.

The padding now lasts until 72 cycles after the last generated line
start. A frame start in the last 8 cycles, after the last generated
pair, is held until then and accepted, or refused if its line 0 starts
first. Refusing every frame start of those 8 cycles, the simpler repair,
made the bench's ``bad_frames`` run fail: its camera raises ``pix_frame``
two cycles ahead of line 0, so the legal frame after a padded one was
refused (``register 00c: seen 00000005, expected 00000006``).

2 Register access cut by rst_n
==============================

A read of ``ID``, ``CTRL`` or a weight word whose ``clk`` side had
acknowledged when ``rst_n`` fell ended with ``apb_pslverr`` 0 and
``apb_prdata`` 0: the APB side took the acknowledge already in its
synchronizer and loaded the read data that ``rst_n`` had cleared, and
ended the transfer when the reset dropped the acknowledge and busy
copies. The reset reaches the APB side through ``clk_side_ready``, whose
synchronizer may resolve one ``apb_pclk`` edge after those of the
acknowledge and busy flag. A crossed transfer therefore ends one cycle
after the handshake is seen idle (state ``CROSS_END``), with the error
and zero data if ``clk_side_ready`` fell by then. Every state input
stays a synchronizer output. Each register and weight access takes one
wait state more (8 or 9 and 9 to 11 in the bench, 7 to 9 and 8 to 10
before), so the bench starts its weights under traffic 5,800 cycles
ahead of the first frame instead of 4,500.

3 BIST status through the TAP
=============================

The TAP captured busy from its synchronizer and done one ``jtag_tck``
edge later, while the sequencer drops busy and raises done in one ``clk``
cycle, so one capture at the end of every BIST read neither. Delaying
busy by the same edge still leaves the two synchronizers free to resolve
one edge apart. The TAP now reports the pair: a copy with both set, or a
first copy with both clear, is a transition's midpoint and is skipped.

4 Directed tests
================

Three runs of the top bench, each behind an existing run of the
sign-off's twelve (``bad_frames``, ``reset_core`` and ``bist``), were
run on the RTL of bd66e4f (release 1.2) and at f225e79:

===================  ========================================================  ========
Run                  bd66e4f                                                   f225e79
===================  ========================================================  ========
``pad_spacing``      42 errors, frame after the early line accepted and all    pass
                     bad (``register 00c: seen 00000002, expected 00000001``)
``apb_reset_cross``  136 of 230 cut transfers without ``apb_pslverr``          pass
                     (33 reads of ``ID``, 32 of ``CTRL``, 18 of ``WEIGHTS``,
                     33 writes of ``REGION``, 20 of ``WEIGHTS``)
``bist_poll``        ``capture at jtag_tck 23 reads done and busy together``,  pass
                     ``capture at jtag_tck 898 reads neither busy nor done``
===================  ========================================================  ========

The three take 1,194 us of simulated time against 6,022 us for the
other twelve runs. In ``apb_reset_cross`` the longest cut transfer ended
79.8 ns after the fall. A transfer whose ``rst_n`` falls 142 ns or more
after its setup edge, close to its normal end, still completes with its
data, since the handshake was seen idle before the reset was.

5 Scan enable in shift
======================

``scripts/scan_enable_timing.py`` frees ``scan_en`` from the shift
constraints' case analysis and times it from its port with half the 40
ns period against ``clk`` and ``apb_pclk``, setup and hold at every scan
flip-flop's scan-enable pin. On the databases of f225e79 (sign-off runs
of the timing group alone):

=========  ======  ======  =======  ===========  ==========
Level      Corner  Pins    Spares   Setup WNS    Hold WNS
=========  ======  ======  =======  ===========  ==========
partition  slow    4,700   133      +17.673 ns   +0.453 ns
partition  fast    4,700   133      +18.876 ns   +0.177 ns
top        slow    2,577   119      +12.731 ns   +1.249 ns
top        fast    2,577   119      +17.118 ns   +0.418 ns
flat       slow    21,377  651      +12.704 ns   +1.242 ns
flat       fast    21,377  651      +17.107 ns   +0.408 ns
=========  ======  ======  =======  ===========  ==========

With 41 ns on the first cells of the partition's tree (``make
check-bad-inputs``) it fails: ``scan_en setup -25.233 ns, 4700 pins
negative``. Nothing needed repair, so the layout has no change for it.

6 Whole run
===========

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
eb447d6 ran for 4,628 s and exited 0. The partition's ``7_eco.def`` has
the SHA-256 of release 1.2's (``ef88caee...``); the top's is new
(``f4557887...``). Sign-off's last lines:

.. code-block:: text

   SIGNOFF PASS hpe_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hpe_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=============================  ===============  ===============
Figure                         1.2 (90c83bb)    1.3 (eb447d6)
=============================  ===============  ===============
top setup at slow              +0.795 ns        +0.425 ns
top hold at fast               +0.112 ns        +0.110 ns
flat setup / hold              +0.645 / +0.096  +0.410 / +0.107
top cells, size check          12,457           12,489
top placed cells               16,284           16,820
block power at the workload    121.52 mW        119.72 mW
partition power                27.13 mW         26.75 mW
top mutants, all / control     28 of 30, 15/20  28 of 30, 15/20
=============================  ===============  ===============

The top's setup margin fell by 0.37 ns and stays over the goal of
+0.25 ns; the worst path was not examined. The partition's power moved
with the workload window alone, since its netlist and parasitics are
unchanged: the weights now start 1,300 cycles earlier, which moves the
window by 9,707 ns. The survivors of both draws are those of release
1.2 (partition 27 and 106, top 8, 16, 91, 100, 101, 105 and 107). Every
project check passed, both final netlists were proved equal to the RTL,
and scan enable passed with the figures of section 5. On the same
databases ``signoff run signoff/hpe_part.toml --release`` gave
``SIGNOFF FAIL`` on the mutation check alone (24 of 30 by the design's
bench, 1,159 s); the top's release run was not repeated. A CI rehearsal
on a clean clone of eb447d6 with an empty home folder took 847 s, every
step at exit 0. The top's buffers on 2 ns paths and its hold cells on
scan data were not counted for this release.
