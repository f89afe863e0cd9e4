==========================================
Thaw-HPE ports and registers
==========================================

1 Interfaces
============

``hpe_top`` takes pixel pairs from the camera receiver on its west edge and
gives one 64-word result packet per frame on an AXI4-Stream port on its east
edge. A register bus (APB) on the east edge controls it and reads the
results, and a JTAG TAP on the south edge starts memory BIST and reads its
status. The interfaces are listed below with their edge, clock and the
external delay that the constraints assume on each side.

===============  ======  ==============  ====================================
Interface        Edge    Clock           External delay
===============  ======  ==============  ====================================
Camera           west    ``clk``         5.5 ns input
Results stream   east    ``clk``         3.8 ns input, 3.8 ns output
Register bus     east    ``apb_pclk``    8 ns input, 8 ns output
JTAG             south   ``jtag_tck``
Test             south   ``clk``,
                         ``apb_pclk``
Clock and reset  south
===============  ======  ==============  ====================================

Every output is driven by a flip-flop, except ``scan_out`` in ``shift``. The
camera inputs land in flip-flops with no logic ahead of them. Numbers in this
document follow the block specification (*Thaw-HPE holographic phase
extractor*), cited as "the specification".

2 Top-level ports
=================

The ports of ``hpe_top`` are listed below. All are active high except the
resets.

===================  ====  =====  ============  ==================================================
Port                 Dir   Width  Clock         Description
===================  ====  =====  ============  ==================================================
``clk``              in    1                    core clock, 118 MHz
``rst_n``            in    1                    core reset, asynchronous assertion
``pix_frame``        in    1      ``clk``       high through a frame
``pix_line``         in    1      ``clk``       high through the pairs of a line
``pix_valid``        in    1      ``clk``       qualifies ``pix_data``
``pix_data``         in    24     ``clk``       first pixel in [11:0], second in [23:12],
                                                12-bit unsigned
``axis_tdata``       out   32     ``clk``       result word
``axis_tvalid``      out   1      ``clk``       word valid
``axis_tlast``       out   1      ``clk``       with word 63 of a packet
``axis_tready``      in    1      ``clk``       sink takes the word
``apb_pclk``         in    1                    register bus clock, 50 MHz
``apb_presetn``      in    1                    register bus reset, asynchronous assertion
``apb_psel``         in    1      ``apb_pclk``  select
``apb_penable``      in    1      ``apb_pclk``  access phase
``apb_pwrite``       in    1      ``apb_pclk``  write
``apb_paddr``        in    12     ``apb_pclk``  byte address, bits [1:0] ignored
``apb_pwdata``       in    32     ``apb_pclk``  write data
``apb_prdata``       out   32     ``apb_pclk``  read data
``apb_pready``       out   1      ``apb_pclk``  transfer ends
``apb_pslverr``      out   1      ``apb_pclk``  transfer refused (section 4.3)
``jtag_tck``         in    1                    test clock, 20 MHz
``jtag_trst_n``      in    1                    TAP reset, asynchronous assertion
``jtag_tms``         in    1      ``jtag_tck``  test mode select
``jtag_tdi``         in    1      ``jtag_tck``  test data in
``jtag_tdo``         out   1      ``jtag_tck``  test data out, changes on the falling edge
``jtag_tdo_en``      out   1      ``jtag_tck``  high in Shift-DR and Shift-IR
``test_mode``        in    1                    bypasses reset synchronizers, opens clock gates
``scan_en``          in    1                    scan shift enable
``scan_in``          in    96                   chain inputs: [20c+19:20c] for ``u_part<c>``,
                                                [95:80] for the top's own chains
``scan_out``         out   96                   chain outputs, same split
===================  ====  =====  ============  ==================================================

The camera timing, the acceptance of frames and the handling of bad frames
are given in the specification, section 3.

3 Partition ports
=================

The ports of ``hpe_part`` are listed below, for integration. Every input is
captured by a flip-flop at its pin and every output comes from a flip-flop,
so each path between the top and a partition runs register to register. All
ports are on ``clk`` except the clock, reset and test inputs.

===================  ====  =====  ===============================================================
Port                 Dir   Width  Description
===================  ====  =====  ===============================================================
``clk``              in    1      core clock
``rst_n``            in    1      reset, already synchronized by the top, re-timed inside
``test_mode``        in    1      as at the top
``scan_en``          in    1      as at the top
``scan_in``          in    20     chain inputs
``scan_out``         out   20     chain outputs
``win_valid``        in    1      qualifies ``win_data``
``win_sol``          in    1      with the first pair of each window line
``win_sow``          in    1      with the first pair of line 0 of a window, together with
                                  ``win_sol``
``win_data``         in    24     pixel pair of this window column, left pixel in [11:0]
``cfg_region``       in    20     {v_max, v_min, u_max, u_min}, 5 bits each, valid and stable
                                  at ``win_sow``
``cfg_carrier``      in    10     {cv, cu}, nominal carrier of the window's channel, valid
                                  at ``win_sow``
``fld_request``      out   1      field ready, high until beat 0 is sent
``fld_grant``        in    1      one-cycle grant pulse from the top
``fld_valid``        out   1      69 consecutive beats
``fld_last``         out   1      with beat 68
``fld_data``         out   32     field stream beat (table below)
``bist_start``       in    1      one-cycle pulse, given only while the partition is idle
``bist_done``        out   1      set at the end of the March, cleared by the next start or
                                  reset
``bist_fail``        out   4      per bank ``u_bank0`` to ``u_bank3``, sticky until the next
                                  start
===================  ====  =====  ===============================================================

The top gives each partition a legal window stream. A window has exactly 32
lines of exactly 16 pairs, ``win_valid`` has gaps inside a line only where
``pix_valid`` had them, consecutive ``win_sol`` are at least 72 cycles apart,
and windows follow each other in order with no further gap. The partition
does not see frame boundaries.

After ``fld_grant``, beat 0 appears on ``fld_valid`` exactly four cycles
after the cycle in which ``fld_grant`` is high. The beats carry the field
and the peak record as listed below. Fields leave in window order.

=======  =====================================================================================
Beat     ``fld_data``
=======  =====================================================================================
0..63    field sample ``s`` = beat, {im[15:0], re[15:0]}
64       [4:0] u_p, [9:5] v_p, [10] dark, [15:11] cu, [20:16] cv, [31:21] 0
65       m(u_p, v_p), 32 bits unsigned
66       den, zero-extended
67       numx, sign-extended
68       numy, sign-extended, with ``fld_last``
=======  =====================================================================================

4 Registers
===========

4.1 Register map
----------------

The registers are 32-bit words at byte addresses on APB. The register map is
listed below. The four counters are 32 bits wide and wrap. The byte-lane
bits ``apb_paddr[1:0]`` are ignored, so 0x029 reads ``REGION``. Writes to
read-only registers are ignored. The addresses 0x02C to 0x03C and 0x080 to
0x3FC hold no register, and an access to them is refused (section 4.3). In
revision 1 (release 1.0) such an access read 0 and ignored writes without
an error, and took the wait states of a register access, unless one of the
conditions of section 4.3 that apply to every address refused it.

=============  ====================  ======  =============  ==============================================
Address        Name                  Access  Reset          Content
=============  ====================  ======  =============  ==============================================
0x000          ``ID``                RO      0x4850_4502    block identification, revision in [7:0]
0x004          ``CTRL``              RW      0x0000_0004    control (section 4.2)
0x008          ``STATUS``            W1C     0              sticky events (section 4.2)
0x00C          ``FRAMES_ACCEPTED``   RO      0              accepted frame starts
0x010          ``FRAMES_REFUSED``    RO      0              refused frame starts
0x014          ``FRAMES_DROPPED``    RO      0              frames that found no free slot, and frames
                                                            drained at a BIST start (section 7.4)
0x018          ``FRAME_ERRORS``      RO      0              accepted frames with a framing error
0x01C          ``SLOTS``             RO      0              result slot counts (section 4.2)
0x020          ``BIST_STATUS``       RO      0              BIST done, busy and fail (section 4.2)
0x024          ``SETTINGS_INDEX``    RO      0              [0] index of the committed settings
0x028          ``REGION``            RW      0x0007_85E1    shadow peak region (section 4.2)
0x040..0x07C   ``CARRIER[ch]``       RW      0x0000_0108    shadow carrier of channel ch at 0x040 + 4*ch
0x400..0x7FF   ``RESULTS``           RO                     word (paddr - 0x400) / 4 of ``u_results``
0x800..0xFFF   ``WEIGHTS``           RW                     word (paddr - 0x800) / 4 of ``u_weights``
=============  ====================  ======  =============  ==============================================

4.2 Register fields
-------------------

The fields of the control and status registers are listed below. Bits not
listed read 0.

==================  ========  ======  ======================================================================
Register            Bits      Access  Field
==================  ========  ======  ======================================================================
``CTRL``            [0]       RW      ``enable``: frame starts are accepted
                    [1]       W1      ``commit``: request a settings commit, reads 1 while pending
                    [2]       RW      ``weight_update``: records combined while set are flagged, set by
                                      hardware at ``rst_n`` and at each BIST start, when the slots
                                      are emptied
                    [3]       W1      ``bist_start``: start memory BIST, reads 0
``STATUS``          [0]       W1C     ``frame_error``: an accepted frame had a framing error
                    [1]       W1C     ``refused``: a frame start was refused
                    [2]       W1C     ``dropped``: a frame was counted in ``FRAMES_DROPPED``
                    [3]       W1C     ``extra_line``: a line start came after 128 lines
                    [4]       RO      ``bist_done``, copy of ``BIST_STATUS`` [31]
                    [5]       RO      ``bist_fail``, any bit of ``BIST_STATUS`` [17:0]
``SLOTS``           [2:0]     RO      ``COMPLETED``, slots written, modulo 8
                    [6:4]     RO      ``TAKEN``, slots taken by accepted frames, modulo 8
                    [10:8]    RO      ``SENT``, packets accepted by the sink, modulo 8
                    [27:16]   RO      frame number of the last completed slot
``BIST_STATUS``     [17:0]    RO      fail per memory: [4c+b] ``u_part<c>.u_bank<b>``, [16] ``u_weights``,
                                      [17] ``u_results``, either port
                    [30]      RO      busy
                    [31]      RO      done, kept until the next start or reset
``REGION``          [4:0]     RW      ``u_min``, reset 1
                    [9:5]     RW      ``u_max``, reset 15
                    [14:10]   RW      ``v_min``, reset 1
                    [19:15]   RW      ``v_max``, reset 15
``CARRIER[ch]``     [4:0]     RW      ``cu``, reset 8
                    [9:5]     RW      ``cv``, reset 8
==================  ========  ======  ======================================================================

A write to ``CTRL`` writes ``enable`` and ``weight_update`` together with the
request bits, so software sets ``commit`` or ``bist_start`` with the other
two bits as it wants them to stay. ``REGION`` and ``CARRIER`` read back the
shadow values. The committed set is not readable, and ``SETTINGS_INDEX``
tells which set is in force.

4.3 Access timing and errors
----------------------------

Each transfer follows the APB protocol with ``apb_pready`` from a flip-flop.
Reads of ``RESULTS`` use port B of ``u_results`` on ``apb_pclk`` and take
two wait states, because the port's address comes from a flip-flop and its
read data lands in another before it is driven on ``apb_prdata``. All other accesses cross to ``clk`` by a four-phase request
and acknowledge and take a variable number of wait states. In the top
testbench (``clk`` at 118 MHz, ``apb_pclk`` at 50 MHz, runs ``workload`` and
``settings`` at commit 6eeaeee) register accesses took 8 or 9 wait states
and weight accesses 9 to 11, and up to 37 while the combine read
``u_weights``. A weight access waits for a cycle in which the combine does
not read ``u_weights``, and the combine reads it in every cycle of beats 0
to 63 of a field stream, so a weight access can take up to 64 ``clk``
cycles longer than one that meets no combine read. At these clocks that is
about 27 ``apb_pclk`` cycles, or 39 wait states at most. A refused transfer ends
at once, with ``apb_pready`` high in the first cycle of the access phase and
no wait state, with ``apb_pslverr`` high and ``apb_prdata`` 0, and has no
effect.
Only the two cycles after ``apb_presetn`` differ (section 7.3). A transfer is
refused in the cases below.

=======================================================  ==============================
Condition                                                Applies to
=======================================================  ==============================
the ``clk`` side is in reset, from the third             every address
``apb_pclk`` edge after ``rst_n`` falls (section 7.3)
the handshake is not idle on both sides                  every address
(for example after ``apb_presetn``, section 7.3)
a write                                                  ``RESULTS``
a read of a slot being written (section 7.1)             ``RESULTS``
a read from BIST start until BIST done                   ``RESULTS``
an address that holds no register (section 4.1)          0x02C to 0x03C, 0x080 to 0x3FC
=======================================================  ==============================

An access to an address that holds no register is decoded on ``apb_pclk``
from ``apb_paddr`` in the setup phase, so it is refused in the same cycle as
the other refused transfers, and never crosses to ``clk``. It is refused
whatever the state of the ``clk`` side, in reset and during BIST too.

5 Results
=========

5.1 Result words
----------------

Each frame fills one slot of 64 words, slot ``s`` at words ``64*s`` to
``64*s+63`` of ``u_results``. Channel ``ch`` has the four words
``4*ch + j`` listed below. The quantities are defined in the specification,
section 2.

===  ====================================================================================
j    Content
===  ====================================================================================
0    [15:0] piston, [31:16] magnitude
1    [15:0] tilt_x, [31:16] tilt_y
2    [4:0] u_p, [9:5] v_p, [15:10] flags, [19:16] channel, [31:20] frame number
3    m(u_p, v_p), 32 bits unsigned
===  ====================================================================================

The flags in word 2 are listed below.

=====  ========  ==================  ====================================================================
Flag   Word bit  Name                Set when
=====  ========  ==================  ====================================================================
[0]    [10]      ``bad``             the window row was padded after a framing error, or the word is
                                     filler
[1]    [11]      ``dark``            the peak's m is 0
[2]    [12]      ``weight_update``   ``CTRL.weight_update`` was 1 in any cycle of this channel's
                                     accumulation
[3]    [13]      settings index      index of the committed settings that the window row used
[4]    [14]      ``filler``          the word was generated to complete a packet (section 7.4)
[5]    [15]      (none)              always 0
=====  ========  ==================  ====================================================================

A filler word 2 is ``{12'h000, ch, 6'b010001, 10'b0}``, and every other
filler word is 0.

5.2 Slots and counts
--------------------

The slot counts in ``SLOTS`` follow the rules of the specification, section
4.6. ``SENT`` counts packets whose word 63 has been accepted, which frees
their slots. On APB, software reads ``SLOTS`` and then the words of a
completed slot from ``RESULTS``. The last completed slot is
``(COMPLETED - 1) mod 4``, and its frame number is in ``SLOTS`` [27:16].

6 Results stream
================

The streamer sends one packet of 64 words per completed slot, in slot order
and word order 0 to 63, with ``axis_tlast`` on word 63. Packets may be
separated by idle cycles. ``axis_tdata``, ``axis_tvalid`` and ``axis_tlast``
come from flip-flops that load when ``axis_tready`` is high or ``axis_tvalid``
is low. ``axis_tvalid`` therefore rises without waiting for ``axis_tready``,
and once high it stays high with the word unchanged until the word is
accepted. Only ``rst_n`` withdraws a word. A four-word prefetch buffer
behind the output flip-flops covers the SRAM read, so with ``axis_tready``
held high a packet leaves at one word a cycle while no records are written.
It holds four words rather than three because ``axis_tready`` reaches only
the output stage, so the read credit cannot count a word taken in the
current cycle. The record writer has priority on port A (specification,
section 4.6), so a packet that streams late behind a slow sink, while
records of a later frame are written, can have cycles without a word even
with ``axis_tready`` high.

7 Concurrent requests and special cases
=======================================

7.1 Shared addresses and resources
----------------------------------

The outcome where two requests meet on one address or resource is listed
below.

===============================================  ====================================================================
Requests                                         Outcome
===============================================  ====================================================================
APB read of ``RESULTS`` and the result writer    Every slot that has been taken and not yet completed is being
on one slot                                      written. A read of it returns ``apb_pslverr``. Because frames
                                                 overlap in the pipeline, this can be two slots. The slots are
                                                 judged from ``TAKEN`` and ``COMPLETED`` as synchronized to
                                                 ``apb_pclk``, which lag by two ``apb_pclk`` edges. After
                                                 ``apb_pclk`` has stopped, no ``RESULTS`` read may be set up
                                                 within two ``apb_pclk`` cycles of the restart, because such a
                                                 read is judged on the counts from before the stop and can
                                                 return a slot being written without an error. Reading
                                                 ``SLOTS`` first (section 5.2) keeps this rule.
APB read of ``RESULTS`` and the streamer         Order free. Both only read. Port A serves the streamer and port B
                                                 the APB.
APB read of a slot not yet written since reset   Returns the SRAM content, without an error.
APB weight access and the combine on             The combine has priority. The APB access waits in the crossing
``u_weights``                                    and completes when the combine leaves a free cycle.
APB write of ``REGION`` or ``CARRIER`` and a     Order free. The shadow registers are not used until a commit.
running frame
``CTRL.commit`` and frame starts                 The commit takes effect at the first frame accepted after the
                                                 request reaches ``clk``. A request in the same ``clk`` cycle as a
                                                 frame acceptance applies to the next accepted frame. Shadow
                                                 writes made before that frame start are part of the commit.
                                                 Software waits for ``CTRL.commit`` to read 0 before it writes the
                                                 shadow registers again.
``STATUS`` clear and a new event on one bit      The event wins, and the bit stays set.
``CTRL.commit`` and a shadow write reaching      The committed set takes the shadow value from before the write.
``clk`` in the cycle of a frame acceptance
with a commit pending
Software write of ``CTRL.weight_update`` and     Hardware wins, and the bit is set.
the hardware set in one cycle
BIST start from APB and from the TAP             One BIST run. A start while BIST is busy is ignored.
===============================================  ====================================================================

7.2 Backpressure and dropped frames
-----------------------------------

The sink may hold ``axis_tready`` low at any beat and for any time. No word
is lost or repeated, and every packet keeps its 64 words. The camera is
never held. While all four slots wait for the streamer, each new accepted
frame is processed but its records are discarded whole, counted in
``FRAMES_DROPPED`` and marked by ``STATUS.dropped``. A frame that has taken a
slot always completes it, so the streamer resumes with whole packets in
frame order, with a gap in frame numbers where frames were dropped.

7.3 Resets alone
----------------

The effect of each reset on its own domain is given in the specification,
section 5.4. The outcome at the ports is listed below.

=================  ==========================================================================================
Reset              Outcome at the ports, during the reset and at the first access after it
=================  ==========================================================================================
``rst_n``          ``axis_tvalid`` drops and an open packet is abandoned. The fall reaches the APB side
                   through a two-flop synchronizer. Every other APB access completes at once with
                   ``apb_pslverr`` from the third ``apb_pclk`` edge after the fall, while ``rst_n`` is low
                   and for about four ``apb_pclk`` cycles after its release, until the release has crossed
                   and the handshake is idle. An access already waiting in the crossing, acknowledged by the
                   ``clk`` side or not, and a register or weight access set up at the first or second
                   ``apb_pclk`` edge after the fall end with ``apb_pslverr`` and ``apb_prdata`` 0 within five
                   ``apb_pclk`` cycles of the fall. An access that the block has carried out before the fall,
                   a register or weight access whose handshake the ``clk`` side has ended or a ``RESULTS``
                   read already set up, still completes normally with its data, up to three ``apb_pclk``
                   cycles after the fall. A ``RESULTS`` read set up at the first or second ``apb_pclk`` edge
                   after the fall also completes normally, with the slot's content, within five ``apb_pclk``
                   cycles of the fall. The first access after the release has crossed completes normally and
                   sees reset values. The camera is ignored until ``pix_frame`` has been low. The TAP is not
                   affected.
``apb_presetn``    The bridge returns to idle and ``apb_pready`` and ``apb_pslverr`` go low. The bridge
                   stays in reset for two ``apb_pclk`` edges after the release, through its synchronizer,
                   so a transfer whose setup phase falls in those cycles is taken as left open and ends
                   with ``apb_pslverr`` and ``apb_prdata`` 0 after two wait states (setup phase in the
                   cycle of the release) or one (the next cycle), at every address. A transfer left
                   open by the reset is ended with ``apb_pslverr``. A request that the ``clk`` side had
                   already taken completes there with its own address and data. Accesses after the release
                   return ``apb_pslverr`` until the ``clk`` side's acknowledge is low, for at least two
                   ``apb_pclk`` cycles and longer while the ``clk`` side finishes a caught request, then
                   complete normally. Traffic on the camera and the stream continues.
``jtag_trst_n``    The TAP goes to Test-Logic-Reset with IDCODE selected. After the release the TAP leaves
                   Test-Logic-Reset no earlier than the third rising edge of ``jtag_tck``, so the TMS
                   values at the first two rising edges are ignored. A BIST already started continues and
                   the rest of the block is not affected.
=================  ==========================================================================================

7.4 BIST in mid-traffic
-----------------------

BIST may be started at any time, from ``CTRL.bist_start`` or the TAP. The
outcome at the ports is as follows, in the order given in the
specification, section 6.3.

* Frame starts are refused from the start request on. A frame being received
  runs to its end. The stream of frames stops at a frame boundary.
* Frames accepted before the request are drained through the pipeline, and
  their records are discarded and counted in ``FRAMES_DROPPED``.
* All slots are emptied, with ``COMPLETED`` and ``SENT`` set to ``TAKEN``.
* A packet that is open on the stream is completed. The word on the port is
  held until accepted, and the remaining words up to word 63 are filler
  words with ``bad`` and ``filler`` set (section 5.1). ``axis_tlast`` comes
  on word 63 as usual. No packet carries March data.
* ``CTRL.weight_update`` is set by hardware, and every later record carries
  the ``weight_update`` flag until software has reloaded the weights and
  cleared the bit.
* ``RESULTS`` reads return ``apb_pslverr`` from the start until done. For a
  start from the TAP the refusal begins once the request has crossed to
  ``clk`` and the block back to ``apb_pclk``, at most four ``clk`` cycles
  and then three ``apb_pclk`` cycles after the rising edge of ``jtag_tck``
  that ends Update-DR (94 ns at 118 MHz and 50 MHz). Register accesses,
  including ``BIST_STATUS``, work throughout.
* ``WEIGHTS`` accesses complete without an error while the March runs, but
  the macro then takes only its BIST port, so a write is lost and a read
  returns undefined data. Software reloads the weights after done.
* ``BIST_STATUS`` shows busy until the end, then done with the fail bits.
  Frames are accepted again after done when ``CTRL.enable`` is 1.

7.5 Bad frames
--------------

A frame with a framing error still gives a complete packet of 16 records.
The window rows from the first affected line on carry the ``bad`` flag,
``STATUS.frame_error`` is set and ``FRAME_ERRORS`` counts the frame. While
the framer pads the frame at the legal pace, every frame start is refused,
counted in ``FRAMES_REFUSED`` and marks ``STATUS.refused``. The padding lasts
until 72 cycles after the last generated line start. A frame start in the
8 cycles after the last generated pair is held until then and accepted,
unless its line 0 starts earlier, when it is refused. The cases and the
padding rule are given in the specification, section 3.3.

8 JTAG
======

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register, which captures 4'b0001. ``IDCODE`` is selected in
Test-Logic-Reset. ``jtag_tdo`` changes on the falling edge of ``jtag_tck``.
The instructions are listed below. Every other code selects BYPASS.

=================  =======  =========  ===================================================================
Instruction        Code     DR length  Data register
=================  =======  =========  ===================================================================
``IDCODE``         4'b0001  32         ``IDCODE`` parameter, default 32'h2485_0001
``BIST_CTRL``      4'b1000  1          captures 0, Update-DR with 1 starts BIST
``BIST_STATUS``    4'b1001  20         captures {done, busy, fail[17:0]}, fail[0] shifted out first
``BYPASS``         4'b1111  1          captures 0
=================  =======  =========  ===================================================================

The version field of ``IDCODE`` (bits [31:28]) is 2 in revision 2. Revision 1
(release 1.0) captured 32'h1485_0001.

The TAP sees done and busy through synchronizers, three to four
``jtag_tck`` cycles after ``BIST_STATUS`` on APB, and its fail bits read 0
until done is seen. The sequencer changes done and busy in one ``clk``
cycle, and the TAP reports them as a pair: a capture reads busy until the
capture that reads done, and no capture reads both set or, after a start,
both clear. Both clear is reported only once the synchronizers have shown it
for two ``jtag_tck`` cycles, as after ``rst_n`` in mid-run. The BIST start from ``BIST_CTRL`` crosses to ``clk`` as a level held
until its acknowledge returns, so a ``jtag_trst_n`` pulse never starts a
BIST. A start given while ``rst_n`` is low is kept, and BIST runs after the
release. The TAP's flip-flops are not in the scan chains.

9 Revisions
===========

This document describes revision 2 of ``hpe_top``, made on release 1.0 by a
change of metal and via layers only. The partition is the same in both
revisions. The differences are listed below.

=====================================  ===========================  ===========================
Item                                   Revision 1 (release 1.0)     Revision 2 (release 1.1)
=====================================  ===========================  ===========================
``ID``                                 0x4850_4501                  0x4850_4502
``IDCODE``                             32'h1485_0001                32'h2485_0001
access to 0x02C..0x03C, 0x080..0x3FC   reads 0, write ignored,      refused at once with
                                       register wait states, an     ``apb_pslverr`` high and
                                       error only where section     ``apb_prdata`` 0
                                       4.3 refuses every address
=====================================  ===========================  ===========================
