=================
Surviving mutants
=================

The mutation check of the whole sign-off runs at commit a3d2544 passed at
both levels but left 7 mutants alive in the partition and 9 at the top.
Each was traced to the behaviour it changes. Two were missing a test at
the partition's own pins and one needed a faulty memory, six change only
when a clock gate or an SRAM read enable is on, and the remaining seven
cannot be told apart at the block's ports: six change nothing there and
one moves the end of BIST by two cycles. The mutation check was then run
again at each level with ``signoff run signoff/<level>.toml --only
mutants``, on the same draw.

1 Results
=========

The survivors before and after are listed below, by draw.

========  =======  ===============================  ===============================
Level     Draw     Before (commit a3d2544)          After (commit cef21af)
========  =======  ===============================  ===============================
hpe_part  all      26 of 30 caught: 5, 9, 14, 25    26 of 30 caught: 5, 9, 14, 25
hpe_part  control  17 of 20 caught: 101, 106, 110   19 of 20 caught: 101
hpe_top   all      26 of 30 caught: 5, 7, 14, 21    27 of 30 caught: 5, 14, 21
hpe_top   control  15 of 20 caught: 92, 101, 102,   15 of 20 caught: 92, 101, 102,
                   105, 107                         105, 107
========  =======  ===============================  ===============================

The partition's run reads as follows.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 490 s
     all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
     control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   106,control,caught,part_reset_tb.test=reset,rtl/common/mbist_engine.sv:89: u_mbist.state is never reset
   110,control,caught,part_reset_tb.test=reset,rtl/common/reset_sync.sv:15: u_reset_sync.stage1 stuck at 1

The top's run reads as follows.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 878 s
     all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
     control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
   7,all,caught,test=bist,"rtl/common/mbist_engine.sv:56: bit 1 of a constant inverted in 'element >= 3'd3', ..."
   ERROR bist: cycle 98664 (835685.3 ns): register 020: seen 8001ff0f, expected 8001ffff under mask ffffffff

Nothing regressed in ``--only bench,coverage`` at the same commit. The
partition's bench passed 15 of 15 items and its coverage reads 99.8% of
lines and 99.2% of branches, as before. The top's bench passed 17 of 17
items and its coverage reads 99.7% of lines and 99.1% of branches.

2 Partition reset and BIST done
===============================

Partition mutant 110 holds the first stage of the partition's reset
synchronizer at 1, so the partition leaves reset one edge early. Mutant
106 takes the reset away from the BIST engine's state, so an engine that
starts in a running state, or is reset in the middle of a March, runs a
March on its own and reports done and fail. The top's testbench could see
neither. It reaches a partition only through the top's registers, which
leave reset on the same edge as the partition, and the top reads a
partition's done and fail only after its own start, which restarts the
engine.

``tb/part_reset_tb.sv`` drives the partition's pins and is run as an extra
bench of the partition's sign-off configuration. A ``bist_start`` at the
second edge after the release must be ignored, ``bist_done`` and
``bist_fail`` must stay low for 6,000 cycles without a start, after
power-up and after ``rst_n`` in the middle of a March, and a start at the
first edge out of reset must give a March of 5,126 cycles without a fail.
The run takes 0.13 s. Planted by hand in a copy of the RTL, each mutant
failed it from zero, all-ones and random start states, for example:

.. code-block:: text

   ERROR reset: cycle 5135: after power-up: bist_done 1, bist_fail 0000 without a BIST start
   ERROR reset: cycle 13: after power-up: bist_done 1, bist_fail 0000 without a BIST start
   ERROR reset: cycle 7689: after rst_n in the March: bist_done 0, bist_fail 1111 without a BIST start

The specification (section 5.4) now states the partition's two-edge
release.

3 Power only
============

The mutants below leave a clock gate or a read enable on in cycles in
which no register behind it changes, so no output differs.

=====  ========  ==============================================================================
Level  Mutant    Change
=====  ========  ==============================================================================
part   5         ``ifft8`` drain count bit 2 reads 1, so its gate never closes
part   9         the gate of line buffer pair 11, half 1, opens whenever pair 11 is the target
part   14        ``A_REN`` of ``u_bank0`` high in write cycles too
part   25        the bank output registers also load after a write command, and the select
                 stage takes a bank's output only two cycles after a read of that bank
part   101       ``fft32`` busy stuck high, so its gate never closes
top    92        the sideband sequencer's gate (``u_part1``) always open
=====  ========  ==============================================================================

The specification (section 5.5) now lists, for every gate group and SRAM
port, the cycles in which the enable must be low. ``tb/checks/gate_enables.sv``
binds checkers into the owning units for every row but ``axis_streamer``,
and ``make check-gates`` runs all twelve runs of the top testbench with
them in the four-state simulator, which pass in 70 s. A patch for each of
the six faults, and four more that hold the gates of the write queues,
``field_combine``, ``REGION`` and the BIST captures open, is kept in
``tests/cases/checks``. ``make check-bad-inputs`` fails the check on each
with its own report, for the six mutants:

.. code-block:: text

   GATE line buffer pair gates 08000800 open, pair written 00000800
   GATE fft32 open more than 48 cycles after the last input
   GATE ifft8 open more than 15 cycles after the last input
   GATE bank output gates 0001 open, reads one cycle earlier 0000
   GATE SRAM hpe_tb.dut.u_part0.u_bank0.u_sram.u_read_enable_check port A: read enable high in a write cycle
   GATE sideband sequencer gate open outside a crop

These mutants stay survivors of the mutation check, which judges outputs
only. The checkers cannot stand in the sign-off bench, which does not
reach inside the design, and the mutated design is flattened without its
assertions.

4 BIST on a faulty memory
=========================

Top mutant 7 makes March elements 1 and 2 of ``u_part1``'s engine run
downward from address 0, so each ends after that one address. The March is
2,044 cycles shorter and leaves the banks with the same content. On
fault-free memories no fail bit differs, and the shorter run still ends
before the results engine, so the testbench passed.

``tb/sram_1p_fault_model.sv`` is the kit's functional model of the 512x32
macro with one idempotent coupling fault: a BIST write that raises bit 7
of word 5 sets bit 7 of word 300. Of March C- only the upward r0,w1 element
finds it, since every later element writes the victim after the
aggressor's last rise. Both sign-off configurations take this model for
the macro. The bench's ``bist`` run switches the fault on through a package
variable for a last BIST and expects ``BIST_STATUS`` to be 0x8001_FFFF,
a fail for each of the 17 single-port memories and none for ``u_results``.
With the mutant, the four banks of ``u_part1`` pass, as the run's line above
shows. Planted in every engine, the mutant gave no fail bit at all.

5 No change at the ports
========================

The top's other survivors change internal signals only. Each case is
argued below, since no test at the ports can catch it.

* Mutant 5 holds ``out_tag[2]`` at 0 in the sample-0 compare of the
  sideband's ``first_write`` (``u_part2``), which then also fires at pass-1
  sample 32. ``first_write`` is read only until the read-to-write distance
  locks, and it locks at sample 0, which the inverse transform always gives
  first in a pass.
* Mutant 21 inverts the clock at the gate of line buffer pair 0, half 0,
  in ``u_part3``. The register then loads in the middle of the cycle in
  which its pair is written, rather than at the next edge, and holds the
  same data half a cycle sooner. A half is never read while it is written
  (an RTL assertion), so no read sees the difference. It is a timing
  change, which only static timing of a netlist would judge.
* Mutant 101 reloads ``cfg_carrier`` of every partition in each cycle,
  not only at a window row's first pair. At the edge that sets
  ``win_sow`` of partition c, the reloaded carrier comes from the same
  pair, line 0 of the row, so the partition's pin register and its window
  latch take the value of the unmutated router. The committed carriers
  change only at a frame start, before line 0.
* Mutant 102 lets the drain counter of ``u_part0``'s BIST engine count in
  every state. The engine enters its drain with 1 instead of 0, so its done
  comes a cycle early and its last compare a cycle after done. The
  sequencer ends BIST only when the results engine has tested port A and
  then port B (twice 2,565 cycles), after the partitions' 5,125-cycle
  March, and reads the partitions' fail bits then.
* Mutant 105 applies the sideband's DRAIN1 rule for ``pass_written``
  (cleared once drained) in every state of ``u_part1``. It then also clears
  at the end of pass 2 instead of staying high until the next crop's latch.
  ``pass_written`` is read only in DRAIN1 and DRAIN2, and both passes start
  with it low either way.
* Mutant 107 inverts the index-31 compare of ``result_end`` in
  ``u_part1``'s bank control, so the last block of a pass is marked at
  indices 0 to 30 instead of 31. The done events wait for the pair's write
  queues to be empty in a cycle without ``result_end``. In the cycle of
  index 31 the result of index 30, queued one cycle earlier, is still in a
  queue, so the first cycle that can find the pair empty is the one that
  the unmutated design uses.

One survivor does change behaviour, but not in a way that a test from the
specification can catch.

* Mutant 14 starts the BIST sequencer's settle count at 2, so the March
  starts two cycles sooner after port B's clock switch and BIST ends two
  cycles sooner. The settle protects port B, which the results engine
  reaches only after port A, about 2,565 cycles later. Done reaches APB and
  the TAP through synchronizers and a handshake whose latency varies by
  more than two cycles, and the specification gives the BIST time only as
  about 5,170 cycles, so the ports cannot tell the two apart.

6 Unchecked
===========

* The partition bench is an extra bench. A release run counts the design's
  own bench alone, on which mutants 106 and 110 survive again (85% of the
  control draw caught, still above the bar).
* The gate checks run in ``make checks`` and ``make signoff``, not in CI.
  The ``axis_streamer`` row has no checker, because its gate follows the
  fill of the prefetch buffer, which the streamer's ports do not show.
* The fault model holds one coupling fault. March C-'s other fault classes
  are left to the engine's unit bench, which plants stuck-at bits only.
* Mutant 14 has no test, for the reasons of section 5.
* ``make check-bad-inputs`` was run for the gate faults alone. Its other
  cases need built layouts, which this work did not change.

7 Release 1.2
=============

The RTL of release 1.2 folds the CORDIC, combines the fields on one
lane, drops the reset of datapath registers behind a valid, writes the
FFT delay lines as gated rings, gates the bank commands and shares the
inverse transform's multiplier. The mutation check was run on it at
commit 3e188ed, on the default draw, at each level:

.. code-block:: text

   signoff run signoff/hpe_part.toml --only lock,design,bench,mutants --out build/so_mut_part -j 4
   signoff run signoff/hpe_top.toml --only lock,design,bench,mutants --out build/so_mut_top -j 4

The top passed and the partition failed its draw over all modules. Both
runs note that no survivor was tried for equivalence, because the prover
cannot model the FFT's delay-line rings, which Yosys reads as memories
(``$mem_v2``) written under one gated clock per entry.

.. code-block:: text

   hpe_part  FAIL  mutants  1 of 2 items passed, 298 s
     all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
     control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   hpe_top   PASS  mutants  2 of 2 items passed, 210 s
     all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
     control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

7.1 Survivors
-------------

Each survivor was traced to the behaviour it changes and answered with a
unit bench, a bad case of the gate check or a reason why no port shows
it. The survivors are listed below by level and number.

=====  ======  ===============================  =========================================  ==========================
Level  Mutant  Place                            Change                                     Answer
=====  ======  ===============================  =========================================  ==========================
part   4       ``fft_w8_multiply.sv:61``        rotation 2 takes ``im_a`` of the default   equivalent (7.4)
part   5       ``ifft8.sv:40``                  drain count bit 2 held at 1                ``gate_ifft8_drain``
part   9       ``line_buffer.sv:69``            pair 11, half 1 gate open at every write   ``gate_line_buffer_pair``
part   15      ``sram_sp_512x32.sv:21``         ``A_REN`` high in write cycles             ``gate_sram_read``
part   22      ``sideband.sv:282``              bit 3 of the next state in PASS1 at 0      equivalent (7.4)
part   24      ``ifft8.sv:181``                 ``rotated0_valid`` without reset           no port change (7.4)
part   103     ``fft32.sv:58``                  ``busy`` held at 1                         ``gate_fft32_busy``
part   104     ``mbist_engine.sv:159``          ``mem_men`` held at 1                      ``mbist_engine_tb``
part   107     ``fft32.sv:209``                 stage 1 multiplier valids without reset    no port change (7.4)
top    6       ``sideband.sv:136``              ``first_write`` also at pass-1 sample 32   no port change (7.4)
top    15      ``bist_sequencer.sv:186``        settle count starts at 2                   ``bist_sequencer_tb``
top    27      ``clock_mux.sv:45``              port B clock gate ignores test mode        ``clock_mux_tb``
top    92      ``sideband.sv:241``              sideband sequencer gate always open        ``gate_sideband_crop``
top    99      ``tilt_unit.sv:85``              ``remainder_y`` updated after the last     equivalent (7.4)
                                                step
top    101     ``window_router.sv:97``          carriers reloaded in every cycle           ``window_router_tb``
top    102     ``mbist_engine.sv:134``          drain count counts in every state          ``mbist_engine_tb``
top    105     ``sideband.sv:286``              ``pass_written`` cleared whenever drained  no port change (7.4)
top    107     ``bank_ctrl.sv:385``             ``result_end`` at indices 0 to 30          no port change (7.4)
=====  ======  ===============================  =========================================  ==========================

7.2 New tests
-------------

The unit benches below were added or extended. ``make unit-benches``
runs them with the others, and CI's unit step runs all of them. Each was
seen to pass on the design and to fail with its mutant planted by hand
in a copy of the RTL under ``build/``.

=====================  ==========================================================  =======
Bench                  Rule                                                        Mutants
=====================  ==========================================================  =======
``mbist_engine_tb``    a stuck bit that appears after the March's last write is    top 102
                       failed at ``done``, so ``done`` waits for the compare of
                       the last read (word 0)
``mbist_engine_tb``    ``mem_men`` is high only with ``mem_read`` or               part 104
                       ``mem_write``
``bist_sequencer_tb``  ``part_start`` comes 8 cycles after port B's answer to the  top 15
                       select rises, and ``status_done`` 7 cycles after it falls
``clock_mux_tb``       the output follows the selected clock, and ``clk0`` alone   top 27
                       in test mode while the enables still hold ``clk1``
``window_router_tb``   each column's outputs follow the pair two cycles later,     top 101
                       and region and carriers are those committed at a row's
                       first pair, held until the next row, with the settings
                       changed inside a row and after the last line
=====================  ==========================================================  =======

The 8 cycles of the sequencer are the two synchronizer stages on
``portb_select_seen``, the select state, the four settle cycles and the
launch. The mutants failed the benches as follows:

.. code-block:: text

   ERROR: tb/unit/mbist_engine_tb.sv:214: port 0 word 0 bit 0 stuck at 1 after the last write: fail 00, expected 01
   ERROR: tb/unit/mbist_engine_tb.sv:178: memory enable without an access: sp men 1 read 0 write 0, dp men 1 read 0 write 0
   ERROR: tb/unit/bist_sequencer_tb.sv:138: part_start 6 cycles after the select was seen, expected 8
   ERROR: tb/unit/clock_mux_tb.sv:66: test mode, select 1: 30 of 119 samples differ from clk0
   cycle 2: region 00000 carriers 1363681fe2, want 00000 0000000000

All 31 unit runs of ``make unit-benches`` passed in 9.4 s from an empty
output folder at commit c7ee8de.

7.3 Power only
--------------

Five survivors leave a clock gate or an SRAM read enable open in cycles in
which it must be closed. Each is planted by an existing case of
``tests/cases/checks`` (section 3), and the gate check on the workload run
fails on each with its expected report, in about 6 s per case. The same
check passed on the design (``GATE ENABLES PASS``).

.. code-block:: text

   gate_ifft8_drain       GATE ifft8 open more than 15 cycles after the last input
   gate_line_buffer_pair  GATE line buffer pair gates 08000800 open
   gate_sram_read         read enable high in a write cycle
   gate_fft32_busy        GATE fft32 open more than 48 cycles after the last input
   gate_sideband_crop     GATE sideband sequencer gate open outside a crop

7.4 No change at the ports
--------------------------

The remaining survivors change nothing at any port, for the reasons
below.

* Partition 4 is equivalent, because rotation 2 and the default branch
  both give ``im_a`` the value ``~x``.
* Partition 22 is equivalent, because PASS1 (2) and DRAIN1 (3), the two
  values of the next state in PASS1, both have bit 3 low.
* Top 99 is equivalent, because ``remainder_y`` is read only while
  ``step`` is not 0, and every start loads it first.
* Partition 24 and 107 give the first stage behind the register a stale
  valid at position 0 before the first block, which neither starts that
  stage's output (at position ``SPAN``) nor reaches a butterfly before
  the block's own entries replace it. The ``ifft8`` and ``fft32`` unit
  benches pass with each mutant in four states and in two states from
  zeros, ones and two random starts.
* Top 6, 105 and 107 are the mutants 5, 105 and 107 of section 5 on the
  same lines, with the same reasons. The sideband and partition unit
  benches pass with each of them.

7.5 Open
--------

* Every survivor above stays a survivor of the mutation check, whose
  benches do not include the unit benches or the gate check.
* The partition's draw over all modules was below its bar (80%, bar
  85%) in the runs above, since the prover could not model the FFT's
  rings. Once each ring entry became a register of its own generate
  block (commit 8f2cd74), ``signoff run signoff/hpe_part.toml --only
  lock,design,bench,mutants`` passed: 86.7% of the draw over all modules
  and 85% of the control draw by the design's own bench, with survivors
  5, 9, 15, 29 and 103. Survivor 29 (``bank_ctrl.sv:264``, the read
  capture gate opened by writes too) is power only. It is the change
  that the gate check's case ``gate_bank_output`` plants (``capture``
  loaded from ``command_enable`` alone): run on the RTL of commit
  68e1a0f, that case's patch applied 21 lines lower and the check failed
  with ``GATE bank output gates 0001 open, reads one cycle earlier
  0000``, 20 reports in the workload run.
* The top's control draw is caught at exactly its bar (70%).
* The reasons of section 7.4 rest on the RTL and on the unit benches, not
  on a proof.

7.6 Whole run
-------------

The whole ``make signoff`` of release 1.2 at commit 79253c6 drew again
at each level and passed both. The partition caught 86.7% of its draw
over all modules (bar 85%) and 85% of its control draw (bar 70%), with
survivors 5, 9, 15 and 29 over all modules and 103 in the control draw.
The top caught 93.3% (28 of 30) and 75% (15 of 20), with survivors 6 and
15 over all modules and 92, 101, 102, 105 and 107 in the control draw.
Every one of them is in the table of section 7.1 or, for partition 29,
in section 7.5, with the same place and change, and each is answered
there.

7.7 Second pass of release 1.2
------------------------------

The second pass changed the transform's text (``fft_w16_multiply``,
``fft_bank_stage``, the drain gates of ``fft_sdf_stage``) and
``ifft8``'s, and the sign-off drew the partition's mutants again.
``signoff run signoff/hpe_part.toml --only power,rtl,equiv,mutants`` on
the partition of commit b29cc74 caught 24 of 30 over all modules (80%,
bar 85%; 3 more proved equivalent) and 16 of 20 in control logic (80%,
bar 70%). The survivors and their answers are below. Each enable change
was written into a copy of the RTL and ``scripts/gate_enables.py`` run
on it with all twelve runs; each copy failed with the report given.

=====  ==============================================  ==========================================================
Draw   Change                                          Answer
=====  ==============================================  ==========================================================
1      ``fft_bank_stage.sv:63``: the drain count of    power only; gate check: ``GATE fft32 two-bank delay line
       stage 0 never counts down                       open more than 14 cycles after the last input``
6      ``ifft8.sv:40``: drain count bit 2 stuck at 1   power only; gate check: ``GATE ifft8 open more than 15
                                                       cycles after the last input``
8      ``fft_sdf_stage.sv:57``: stage 4's drain count  power only; gate check: ``GATE shifting delay line open
       inverted                                        more than 0 cycles after the last input`` (written as the
                                                       gate held open, the one-bit count's effect)
11     ``line_buffer.sv:69``: one pair gate's write    function, shown only by a late row read (section 7.8);
       term stuck at 1                                 gate check: ``GATE line buffer pair gates 08000800 open,
                                                       pair written 00000800``
17     ``sram_sp_512x32.sv:21``: ``A_REN`` stuck at 1  power only; gate check: ``GATE SRAM ... port A: read
                                                       enable high in a write cycle``
27     ``ifft8.sv:181``: ``rotated0_valid`` without    not answered: with the change (and draw 106's) in one
       reset                                           copy, the ``ifft8`` unit bench passed with its reset put
                                                       before each of input lines 50 to 700 (651 runs), as did
                                                       the ``fft32``, ``sideband`` and ``hpe_part`` unit
                                                       benches. A valid left high through a reset is not seen
                                                       at any output by these runs; no proof was made
102    ``fft32.sv:59``: ``busy`` stuck at 1            power only; gate check bad case ``gate_fft32_busy``
                                                       (the same change) gives ``GATE fft32 open more than 48
                                                       cycles``
106    ``fft32.sv:250``: stage 1's ``delay_valid``     not answered: the ``fft32`` unit bench with the change
       without reset                                   passed with its reset put before each of input lines 130
                                                       to 700 (571 runs); no proof was made
=====  ==============================================  ==========================================================

Draws 27 and 106 were also read against the RTL, without a run. In
function mode the partition's ``reset_sync`` holds the internal reset for
two rising edges after ``rst_n`` rises, and the gated datapath clocks run
in reset, so each of these valids loads its cleared source at the first
edge while the registers that it feeds are still in reset. Only a reset
in ``test_mode``, which takes the raw reset, with no clock edge while it
is low could carry a stale valid one stage on. That case was tried on
copies of the ``ifft8`` and ``fft32`` unit benches, whose clock was held
low while ``rst_n`` was low in ``test_mode``, with the change of draw 27
(reset at each of input lines 200 to 330) and of draw 106 (lines 280 to
330) in copies of the RTL. Every run passed. In the ``ifft8`` copy a
display showed the stale valid reach the next stage at the first edge
after the reset, but the lone sample that it carries is not seen at the
outputs. The bench copies were not kept, since they catch neither
change.

The first five were also run as copies before this commit's RTL (draw
30 of that RTL, the bank output capture loaded from ``command_enable``
alone, failed the gate check with ``GATE bank output gates 0001 open,
reads one cycle earlier 0000``). Every one stays a survivor of the
sign-off's check, whose benches do not run the gate check, so the
partition's draw over all modules is listed in ``signoff/pending``
(``hpe_part:mutants:all``).

The whole runs at commits 9a7c04d and 0943c51 drew the same partition
mutants. At 0943c51 the partition's check caught 24 of 30 over all
modules and 18 of 20 in control logic (90%; 80% by the design's bench
alone, without the reset bench), with 103 set aside as a RAM's idle
pins, and its survivors were those of the table. At the top it caught
28 of 30 over all modules (bar 26) and 15 of 20 in control logic (bar
14) in both runs, so the top's check passed.
Its survivors were 8 (``sideband.sv:136``, a bit of the inverse
transform's sample count in ``first_write``) and 16
(``bist_sequencer.sv:186``, a bit of ``wait_count``) over all modules,
and 91 (``sideband.sv:241``, the crop gate's enable), 100
(``window_router.sv:97``), 101 (``mbist_engine.sv:134``), 105
(``sideband.sv:286``) and 107 (``bank_ctrl.sv:385``) in the control
draw. Survivor 91 is an enable that the gate check binds
(``sideband_gate_check``); the others were not examined again in this
pass, and those on the lines of earlier draws keep the answers of
sections 7.1 to 7.6.

7.8 Reach of the partition's draw
---------------------------------

The partition's draw over all modules needs 26 of 30 and its benches
catch 24. The six survivors of section 7.7 were read again against the
RTL, without new runs, for what any bench at the partition's or the
block's pins could show:

* 1, 6 and 8 keep a delay line's gate open past its drain. The line
  then holds nothing that is read (``fft_bank_stage`` and
  ``fft_sdf_stage`` comments, and the gate table of the specification,
  section 5.5), so no output changes.
* 17 raises ``A_REN`` in write cycles, so the macro writes through onto
  ``A_DOUT``. The bank's output register loads from ``A_DOUT`` only in
  the cycle after a read command (``capture``), or in BIST, where the
  macro takes its BIST pins, so the written word is never captured.
* 27 leaves a valid without reset; section 7.7 gives the runs in which
  its stale sample was absorbed.
* 11 changes function, not only power (the table of section 7.7 said
  "power only" until this reading): the pair register has no enable of
  its own, so with the change pair 11 of half 1 loads whenever the line
  buffer's write pointer stands at pair 11, in either half and valid or
  not. Its stored pair is still right when it is read, as long as half
  1's row read passes pair 11 before the next line reaches its pair 11,
  at least 67 cycles after the line completes with lines 72 cycles or
  more apart (specification, section 4). A bench could show it only by
  holding a row read back that long, which the partition's schedule
  does not do.

By this reading no bench that judges the ports reaches more than 25
of the 30, and the design's bench, which alone counts at a release, is
locked. Section 7.10 shows that a bench judging the pins of the gate
cells and SRAMs reaches 29. The draw
and the design are not changed to move the count, so
``hpe_part:mutants:all`` stays in ``signoff/pending``. This is reasoning
from the RTL, not a proof.

One further run tried the sign-off's own proof time: ``patience = 10``
in a scratch copy of the partition's configuration, ``signoff run
signoff/hpe_part.toml --only mutants`` into a folder of its own. Its
proofs still ran under CPU limits of 12 s (spread) and 20 s (proof),
as without it, so the run was stopped before its verdict and the
setting was not kept.

7.9 The sign-off's proof without its time limit
-----------------------------------------------

Section 7.8 left open whether a longer proof would replace some of the
six survivors as changing no output. To see this, ``signoff run
signoff/hpe_part.toml --only mutants`` ran again at commit 3137327 into
a folder of its own (481 s, 8 cores): it drew the same 30 mutants and
gave the same verdict, 24 caught. While it ran, a copy was taken of
each proof's input netlist, which the run deletes afterwards. The
command line of each survivor's proof, as its ``.cmd`` file gives it,
was then repeated on those copies without the 20 s CPU limit, one
process each:

========  ==========================================================  ==========
Survivor  Result of the same proof, without the limit                 CPU
========  ==========================================================  ==========
1         undecided: the proof's own steps ended on their time-outs   364 s
6         not equivalent: a compared point differs in cycle 0         30 s
8         not equivalent: a compared point differs in cycle 0         30 s
11        not equivalent: a compared point differs in cycle 12        376 s
17        not equivalent: a compared point differs in cycle 1         31 s
27        undecided: the proof's own steps ended on their time-outs   1,486 s
========  ==========================================================  ==========

A bounded search on the same inputs (``bmc3`` on a miter with one
output for each compared point, 800 s each) found the same for 11 and
17 and no difference for 1 and 27 within 33 cycles. The proof compares
300 points, far more than the partition's 60 output bits; by the
sign-off's description, which cuts out latches and instances, the rest
are the pins of the cut-out instances, the SRAMs and clock-gate cells
among them. That would explain why 6, 8 and 17, which change only a
gate's enable or a macro pin, differ from the first cycles. Which
points differ was not traced to names.

So a longer limit would not have replaced 6, 8, 11 or 17, and the
count would stay at 24 of 30 with at most two more undecided. The
20 s limit is not what keeps the partition under its bar, and no
'tool:' row is raised. The copies and logs lie outside the repository
and are not committed; the run can be repeated as described.

7.10 Gate and read-enable rules at the cells' pins
--------------------------------------------------

Section 3 held that the gate checkers cannot stand in the sign-off's
benches, because those do not reach inside the design and the mutated
design is flattened. The mutated design of the partition's check
(``mutants/mutated.v`` of a sign-off run) was read again: flattening
keeps every leaf cell that the RTL instantiates as an instance of its
own, with its hierarchical name, so its 70 clock-gate cells
(``sg13g2_slgcp_1``) and 4 SRAMs stand there as in the RTL. A checker
bound to those cells by module name therefore runs alike on the RTL and
on each mutant.

``tb/part_gates_tb.sv`` is such a bench, run as a second extra bench of
the partition's sign-off configuration. It drives the partition's pins
with windows 0 to 3 of the partition case (0 and 1 back to back, 2 and 3
with two gaps of 3 cycles inside each line), compares every field beat
with the case's, and judges four rules of the specification, section 5.5,
at the cells' pins:

===================  ==================================================================
Rule                 Judged
===================  ==================================================================
gated clock          in the middle of each cycle: a gate whose own clock did not rise
                     in the cycle has its enable low, the two ring entries aside
                     (their enables alternate on the datapath clock)
idle                 from 200 cycles after the last field beat, for 300 cycles, with no
                     window input: no gate passes an edge
line buffer          at most one of the 32 pair gates open in a cycle, and as many
                     openings as beats (2,048)
SRAM port A          outside BIST, ``A_REN`` is the inverse of ``A_WEN`` at each rising
                     edge of ``A_CLK``
===================  ==================================================================

The bench fails if it binds to no gate cell, to other than 32 pair gates
or 4 SRAMs, or if no cycle with a stopped clock or no SRAM edge was
judged. A run takes 0.18 s.

Runs before the commit. The bench was built, with the sign-off's own
cell and SRAM models, against the RTL and against the mutated design of
the whole run at 0e1875d (same RTL, same draw), and each mutant was
switched on with the sign-off's ``+signoff_mutant=N``. The RTL and the
mutated design with no mutant on passed. Survivors 1, 6, 8, 11 and 17
of the draw over all modules, and 102 of the control draw, failed:

.. code-block:: text

   1    ...g_stage[0].g_bank.u_butterfly.g_half[0].u_bank_gate.u_cell...: enable 1 while its clock is stopped
   6    ...u_sideband.u_ifft8.u_clock_gate.u_cell...: enable 1 in idle
   8    ...g_stage[4].g_shift.u_butterfly.u_line_gate.u_cell...: enable 1 while its clock is stopped
   11   cycle 25: 2 line buffer pair gates open
   17   ...u_bank0.u_sram.u_part_sram_check: A_REN 1 with A_WEN 1 (A_MEN 0)
   102  ...u_fft.u_clock_gate.u_cell...: enable 1 in idle

Survivors 27 and 106, the two lost resets of valids, passed. Built
against the flattened final netlist of the gate simulation, in which
the gate cells are written as logic, the bench failed with ``bound to 0
gates`` (its field stream matched). The sign-off's gate simulation runs
the design's bench alone, so it does not run this bench.

Sign-off. ``signoff run signoff/hpe_part.toml --only
lock,design,bench,coverage,mutants`` with the bench and configuration
of commit 90c83bb, before its change to ``signoff/pending`` (610 s for
the mutation check, 8 cores), passed the bench (15 of 15 items) and
coverage, and drew the same 30 and 20 mutants:

.. code-block:: text

   all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   note: all: 80.0% by the design's own bench alone, which is what binds at a release
   note: control: 80.0% by the design's own bench alone, which is what binds at a release

Its only failure was the pending row of the draw, under which nothing
failed any more; the row was removed. Mutants 1, 6, 8, 11, 17 and 102
are caught by ``part_gates_tb.test=gates``. A release counts the
design's own bench alone, so ``signoff run --release`` still fails at
the partition's mutation check; ``signoff/pending`` lists that as
``release-mutants``.

The whole ``make signoff`` at commit 90c83bb drew the same mutants at
both levels. The partition caught 29 of 30 over all modules and 19 of 20
in control logic (survivors 27 and 106) and its run ended ``SIGNOFF
PASS``; the top caught 28 of 30 and 15 of 20, as at 0943c51, and its
run ended ``SIGNOFF PASS``, its levels check reading the partition's
pass. ``signoff run signoff/hpe_part.toml --release`` on the same
databases failed on the mutation check alone: 24 of 30 by the design's
bench (*Area and power recovery, release 1.2*, section 12).

Unchecked and weak:

* The bench judges the rules of section 5.5 that the cells' pins show.
  The rows that need a unit's own state (for example the fft32 datapath's
  49 cycles, the bank output register after a read command) are judged
  only by the gate check of section 3, in the top's bench.
* The rules find their cells by name (``g_pair``, ``g_ring`` in the
  instance path) and by cell name; a renamed generate block would move a
  gate out of its rule, which the count of 32 pair gates catches for the
  line buffer only.
* From fully random power-up values (``+verilator+rand+reset+2``) the
  bench failed at 6 of 11 seeds (2, 4, 5, 8, 9, 10): window 0's field
  is cropped at a wrong peak. When the reset synchronizer's output starts
  at 0, the falling ``rst_n`` gives the partition's internal reset no
  edge, so registers behind a closed gate keep their power-up values in
  the simulation (seed 4: ``best_seen`` 1, ``best_key`` 13 before the
  first edge, latched as peak (13, 0)). An asynchronous reset acts on its
  level in the circuit, so this is read as a property of the event-driven
  simulation, not of the design; it was not run on a netlist. The
  sign-off runs the bench from zeros and, for mutants, from all ones,
  where every start passed (seeds 1, 2, 3 and 7).
* Mutants 27 and 106 stay survivors (section 7.7).
