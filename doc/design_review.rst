==========================================
Thaw-HPE design review
==========================================

The plan was checked before design work by working concrete cases
through it step by step: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards in normal operation, at its limits, on
errors and at mode changes. Only faults shown by a failing case are
listed. Cases S1 to S4 came from a second reading of the plan. Every fix
below is in the specification or in *Thaw-HPE ports and registers*.

1 Findings
==========

The findings are listed below with the test or run that covers each. In
the last column, "passed" marks a run that has been made and passed,
"failed" a run that has been made and failed, with its figure, and
"planned" a test or run that has not been made. Check names (bench,
gatesim, crossings, slack, electrical) are checks of the whole sign-off
run of ``hpe_part`` and of ``hpe_top`` from ``make signoff`` at commit
a093e9c. Bench runs the testbench on the RTL and gatesim runs it on the
synthesized and final netlists, and both passed at both levels.
check_floorplan is the project's floorplan check, whose step passed in
the last landed CI run, and check_spares and count_cells are the
project's spare and cell checks, run on the final databases that the
sign-off runs read. The model test and the cycle model were run on the
committed model.

+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| Id    | Failing case                                 | Severity  | Fix                                      | Covered by                               |
+=======+==============================================+===========+==========================================+==========================================+
| R1    | The sink drops ``axis_tready`` at beat 10.   | serious   | ``axis_tready`` drives the load enable   | test=backpressure, every beat position   |
|       | With ready only into a flip-flop the         |           | of the output flip-flops (4.4 ns         | and long holds, bench and gatesim:       |
|       | streamer sees it a cycle late, so beat 10 is |           | inside), with a four-word prefetch       | passed                                   |
|       | lost and beat 11 is sent twice, in a packet  |           | buffer behind them.                      |                                          |
|       | that still has 64 beats.                     |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| R2    | Four fields arrive 16 cycles apart on two    | serious   | Per-window grant, then 64 samples and    | test=workload, every piston against the  |
|       | lanes. A ready captured at the partition pin |           | the peak record without a gap. Lanes     | model, bench and gatesim: passed. Cycle  |
|       | is a cycle late, so a sample is lost or      |           | take ``u_part0`` with ``u_part1``, then  | model, grant wait inside the pair        |
|       | taken twice and sample i meets weight i+1.   |           | ``u_part2`` with ``u_part3``, one weight | deadline: passed                         |
|       |                                              |           | word feeding both.                       |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| R3    | Tilts of 0.45 and 0.55 bin put the peak on   | serious   | The crop enters the inverse transform    | model test: passed. test=tilt_sweep,     |
|       | neighbouring bins. A crop centred on the     |           | rotated by its offset from the nominal   | bench and gatesim: passed                |
|       | peak demodulates by the peak bin, so the     |           | carrier, modulo 8, so every field is     |                                          |
|       | pistons differ by about 158 degrees though   |           | demodulated by the nominal carrier       |                                          |
|       | the piston has not moved.                    |           | (specification, section 2.7).            |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| R4    | A region written mid-frame applies to some   | serious   | Shadow settings committed at the first   | test=settings, changes under full-rate   |
|       | windows of a frame and not others, and a     |           | accepted frame start after the request,  | traffic, bench and gatesim: passed       |
|       | weight rewrite overlaps a channel's combine  |           | with the set's index in every record. A  |                                          |
|       | in about 6% of updates. The results are      |           | weight-update bit flags every record     |                                          |
|       | wrong and not flagged.                       |           | combined while it is set.                |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| R5    | With ``rst_n`` low an APB access waits for   | serious   | Each side's reset is synchronized into   | test=reset_core and test=reset_apb, each |
|       | an acknowledge that never comes. With        |           | the other. While the ``clk`` side is in  | reset in mid-traffic and an access in    |
|       | ``apb_presetn`` asserted 4 ns after a write  |           | reset or the handshake is busy, an       | the first cycle after it, bench and      |
|       | request, the ``clk`` side writes 0 to        |           | access ends at once with                 | gatesim: passed                          |
|       | address 0.                                   |           | ``apb_pslverr``. Held address and data   |                                          |
|       |                                              |           | are not reset and are taken only with    |                                          |
|       |                                              |           | the request.                             |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| R6    | The dual-port macro has no conflict          | serious   | The writer takes a slot at frame start   | test=apb_results, polling during writes, |
|       | handling. An APB read of the word that port  |           | and publishes its counts in Gray code to | bench and gatesim: passed. crossings at  |
|       | A writes returns undefined bits, and a       |           | ``apb_pclk``. A read of a slot being     | both levels: passed, with the port B     |
|       | four-word record can mix frames F-4 and F.   |           | written returns ``apb_pslverr``.         | read listed by its reason                |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| R7    | The Liberty of ``u_results`` times           | serious   | ``B_CLK`` and ``B_BIST_CLK`` come from   | slack in ``mbist`` at slow, typical and  |
|       | ``B_DOUT`` only from ``B_CLK``               |           | one glitch-free multiplexer, ``clk`` in  | fast, both levels: passed. test=bist,    |
|       | (``apb_pclk``), so the at-speed BIST read is |           | ``mbist``, switched after port B is      | every memory, bench and gatesim: passed  |
|       | an untimed crossing, and the macro's own     |           | blocked. ``A_CLK`` and ``A_BIST_CLK``    |                                          |
|       | clock switch can meet an APB read.           |           | are one net on every macro.              |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| R8    | A frame of 127 lines, a dropped early line   | serious   | Every accepted frame gives 16 records. A | test=bad_frames, short, long and early   |
|       | or ``rst_n`` released mid-frame leaves a     |           | window that loses lines is padded with   | lines, reset released mid-frame, bench   |
|       | window short of rows. Channels 12 to 15 give |           | zero rows and flagged bad. A frame       | and gatesim: passed                      |
|       | no record, and the slot keeps stale words or |           | running at the release of ``rst_n`` is   |                                          |
|       | stalls the streamer.                         |           | ignored.                                 |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| R9    | SRAM input hold is 0.85 ns at slow and 0.33  | serious   | Hold is closed at both corners, repaired | slack at slow, typical and fast in every |
|       | ns at fast. Delay cells sized at fast for    |           | with both loaded, and SRAM input hold is | mode at both levels: passed, partition   |
|       | 0.39 ns give 0.82 ns at slow, so hold fails  |           | budgeted from the slow Liberty.          | hold +0.093 ns at fast                   |
|       | at slow by about 80 ps on all 18 macros.     |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| R10   | Sized from synthesis, a partition gains      | serious   | Counts and utilization are taken from    | check_floorplan on the placed partition, |
|       | about 2,000 cells and 30,000 um2 from trees, |           | the placed database with its clock tree, | in CI: passed. count_cells on the final  |
|       | repair and spares and reaches about 54%,     |           | and the partition core is sized from     | database, 53.2%: passed                  |
|       | while synthesis looks on target.             |           | synthesis (specification, section 7.1).  |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| R11   | 13,000 cells and two SRAMs fill a 230 um     | serious   | Strip, margins and die are derived from  | check_floorplan on the placed top, in    |
|       | strip to about 65% while the partitions sit  |           | the measured areas (specification,       | CI: passed                               |
|       | at 52%, and a die of 3,190 x 2,320 um is     |           | section 7.2). The outline is fixed at    |                                          |
|       | 1.375:1, not 4:3.                            |           | RTL freeze.                              |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| R12   | A square grid of 110 um gives about 112      | serious   | Staggered grids, 100 x 115 um in the     | check_spares on the final databases,     |
|       | groups a partition, and at five instances a  |           | partition and 120 x 138 um in the top,   | 1.99% and 2.99% of cells, every          |
|       | group that is 3.1% of instances, not 2%.     |           | and a group beside every flip-flop left  | flip-flop within 76.4 um: passed         |
|       |                                              |           | beyond 72 um of one after global         |                                          |
|       |                                              |           | placement and after legalization         |                                          |
|       |                                              |           | (specification, section 8.4).            |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| S1    | The sink keeps ``axis_tready`` low until it  | serious   | The output flip-flops load when          | test=tvalid_wait, bench and gatesim:     |
|       | sees ``axis_tvalid``, as AXI4-Stream allows. |           | ``axis_tready`` is high or               | passed                                   |
|       | With the load enable on ``axis_tready``      |           | ``axis_tvalid`` is low.                  |                                          |
|       | alone, ``axis_tvalid`` never rises, both     |           |                                          |                                          |
|       | sides wait, and every later frame is         |           |                                          |                                          |
|       | dropped.                                     |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| S2    | A frame ends after line 100 and a legal      | serious   | After a short frame the framer pads it   | test=bad_frames, frame start refused     |
|       | frame follows at once. The old window row 2  |           | at the legal pace and refuses frame      | during padding, bench and gatesim:       |
|       | still holds pair A, and the new frame's row  |           | starts until the padding is done.        | passed                                   |
|       | 0 writes into it about 334 cycles later, so  |           |                                          |                                          |
|       | the good frame is corrupted without a flag.  |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| S3    | A BIST start empties the slots while the     | serious   | The streamer holds the pending word      | test=bist, started with a packet open,   |
|       | streamer holds word 21 of a packet. The      |           | until accepted, then completes the open  | bench and gatesim: passed                |
|       | packet stops without ``axis_tlast``, and the |           | packet with filler words flagged bad and |                                          |
|       | next packet joins it as one of 84 or 85      |           | filler, without reading ``u_results``.   |                                          |
|       | words.                                       |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| S4    | BIST from the TAP leaves ``u_weights`` with  | serious   | Hardware sets ``CTRL.weight_update`` at  | test=bist, flag set by hardware and kept |
|       | the March background. Every later piston     |           | reset and at BIST start, and only        | until cleared, bench and gatesim: passed |
|       | comes from zero sums and carries no flag,    |           | software clears it.                      |                                          |
|       | because software did not set the             |           |                                          |                                          |
|       | weight-update bit.                           |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| L1    | With all four slots waiting for the          | lesser    | A frame that finds no free slot is       | test=backpressure, a frame dropped while |
|       | streamer, the combine would stall, hold a    |           | dropped whole and counted.               | ``axis_tready`` is low, bench and        |
|       | partition's pair past its deadline and let   |           |                                          | gatesim: passed                          |
|       | the camera overwrite it.                     |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| L2    | BIST started mid-traffic would meet busy     | lesser    | BIST stops the camera path at a frame    | test=bist, in mid-traffic, bench and     |
|       | banks and leave March data in result slots.  |           | boundary, drains the frames in flight    | gatesim: passed                          |
|       |                                              |           | and empties the slots.                   |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| L3    | A delay-feedback FFT cannot stall inside a   | lesser    | The queues never fill: depth 2, asserted | cycle model, occupancy 2 of 2: passed.   |
|       | transform, so a full write queue could not   |           | in the RTL. The arbiter grants whole     | Partition unit bench: planned            |
|       | stall the column pass.                       |           | blocks and the FFT's clock gate stays    |                                          |
|       |                                              |           | open while it drains.                    |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| L4    | The last row needs about 100 cycles before   | lesser    | Latency derived again (specification,    | cycle model: passed. test=workload,      |
|       | the column pass, not 60.                     |           | section 4.7), 2,352 of 2,800 cycles,     | 2,343 cycles, bench: passed              |
|       |                                              |           | partly estimated.                        |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| L5    | A dark window gives a zero centroid          | lesser    | Defined outputs and the dark flag        | model test: passed. test=dark_jtag,      |
|       | denominator and a zero CORDIC input.         |           | (specification, section 2.12).           | bench and gatesim: passed                |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| L6    | A synchronized release of ``jtag_trst_n``    | lesser    | The TAP leaves Test-Logic-Reset no       | test=reset_jtag, access in the first TCK |
|       | ignores the first TCK edges after reset.     |           | earlier than the third rising edge of    | cycles, bench and gatesim: passed        |
|       |                                              |           | ``jtag_tck`` after the release (Thaw-HPE |                                          |
|       |                                              |           | ports and registers, section 7.3).       |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| L7    | The west margin beside ``u_part0`` carries   | lesser    | Margins widened to 120 um, and the       | routing at the top, no violation:        |
|       | about 200 wires on about 290 tracks.         |           | channels between the partitions carry    | passed. electrical at the top: failed, 5 |
|       |                                              |           | wires only (specification, section 7.2). | pins over the slew limit at slow (worst  |
|       |                                              |           |                                          | 2.997 ns against 2.507 ns) on wires      |
|       |                                              |           |                                          | along the middle channel                 |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
