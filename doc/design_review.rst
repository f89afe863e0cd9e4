==========================================
Thaw-HPE design review
==========================================

The plan was checked before design work by working concrete cases
through it step by step: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards in normal operation, at its limits, on
errors and at mode changes. Only faults shown by a failing case are
listed. Cases S1 to S4 came from a second reading of the plan. Every fix
of sections 1 to 3 is in the specification or in *Thaw-HPE ports and
registers*.

1 Findings
==========

The findings are listed below with the test or run that covers each. In
the last column, "passed" marks a run that has been made and passed,
"failed" a run that has been made and failed, with its figure, and
"planned" a test or run that has not been made. Check names (bench,
gatesim, crossings, slack, electrical) are checks of the whole sign-off
run of ``hpe_part`` and of ``hpe_top`` from ``make signoff`` at commit
1f41928. Bench runs the testbench on the RTL and gatesim runs it on the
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
|       | repair and spares and reaches about 54%,     |           | and the partition core is sized from     | database, 53.16%: passed                 |
|       | while synthesis looks on target.             |           | synthesis (specification, section 7.1).  |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| R11   | 13,000 cells and two SRAMs fill a 230 um     | serious   | Strip, margins and die are derived from  | check_floorplan on the placed top, in    |
|       | strip to about 65% while the partitions sit  |           | the measured areas (specification,       | CI: passed                               |
|       | at 52%, and a die of 3,190 x 2,320 um is     |           | section 7.2). The outline is fixed at    |                                          |
|       | 1.375:1, not 4:3.                            |           | RTL freeze.                              |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| R12   | A square grid of 110 um gives about 112      | serious   | Staggered grids, 100 x 115 um in the     | check_spares on the final databases,     |
|       | groups a partition, and at five instances a  |           | partition and 120 x 138 um in the top,   | 1.97% and 2.96% of cells, every          |
|       | group that is 3.1% of instances, not 2%.     |           | and a group beside every flip-flop left  | flip-flop within 74.4 um: passed         |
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
| L7    | The west margin beside ``u_part0`` carries   | lesser    | Margins widened to 120 um, and the       | routing at the top: passed. electrical   |
|       | about 200 wires on about 290 tracks.         |           | channels between the partitions carry    | at the top: passed, worst slew 0.337 ns  |
|       |                                              |           | wires only (specification, section 7.2). | at slow (whole run at 1f41928; it failed |
|       |                                              |           |                                          | on 5 pins at a093e9c, see C2)            |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+

2 Closure findings
==================

The first whole sign-off runs left the top open, and the closure of both
levels found the faults below. C1 to C8 came from those runs, and G1 to
G9 from a review of the new top grid made before it was built, from the
requirements and the plan alone, with a resistor model of the grid and
the partition's abstract. Covered-by figures are from the whole
sign-off runs of ``hpe_part`` and ``hpe_top`` by ``make signoff`` at
commit 1f41928, and from the project's checks on the same databases.

+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| Id    | Failing case                                 | Severity  | Fix                                      | Covered by                               |
+=======+==============================================+===========+==========================================+==========================================+
| C1    | The top's static drop read 3.93% (VDD) and   | serious   | TopMetal1 straps on the partitions' pin  | ir at the top: passed, VDD 0.535% and    |
|       | 2.17% (VSS) against 1.2%: nothing joined the |           | lines, one set a column, and feeds from  | VSS 0.373% against 1.2% (whole run at    |
|       | ring's north and south sides, where the taps |           | the strip, across the middle channel and | 1f41928). Project drop check: passed,    |
|       | are, to the partitions' TopMetal1 pins, so   |           | from the north ring side into every pin; | 0.733% at 1.25 times the power against   |
|       | the current ran round the 6 um ring's        |           | partition straps drawn to its outline    | 2%                                       |
|       | corners.                                     |           | (specification, section 8.1).            |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| C2    | Wires along the middle channel read 0.96 pF  | serious   | Layer and via parasitics matched to      | electrical at the top: passed, worst     |
|       | and 3.47 kOhm in sign-off and half that      |           | sign-off (flow/common/rc.tcl); no rows   | slew 0.337 ns at slow (whole run at      |
|       | resistance in the router, whose via cuts had |           | in the channels; nets spanning over 2.5  | 1f41928). Run record "Parasitics against |
|       | 2 ohm for the LEF's 20; 96 cuts came from    |           | mm routed at double width and spacing;   | sign-off": via resistance within 1%      |
|       | the channel rows' via stacks. Slew reached   |           | routed repair with 12% slew and load     | after                                    |
|       | 2.997 ns against 2.507 ns.                   |           | margin.                                  |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| C3    | One TM2.bR marker in the middle channel: a 2 | lesser    | The channels hold no rows, so the line   | drc at the top: passed, no marker (whole |
|       | um TopMetal2 line that the grid generator    |           | is not drawn.                            | run at 1f41928)                          |
|       | drew to join straps ending at the channel's  |           |                                          |                                          |
|       | rails stood 4.4 um from the channel's 8 um   |           |                                          |                                          |
|       | strap.                                       |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| C4    | The partition's abstract carries no antenna  | lesser    | A diode at every partition input         | Stricter deck on the final GDS of both   |
|       | values, so a net across its edge can break   |           | (specification, section 8.4); the        | levels of the whole run at 1f41928: no   |
|       | the rule in the merged GDS while the         |           | stricter antenna deck is run on the      | marker. antenna check of both runs:      |
|       | router's check passes.                       |           | filled GDS of both levels.               | passed. Run record "Antennas across the  |
|       |                                              |           |                                          | partition's edge"                        |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| C5    | Timing and IR must hold on the filled        | lesser    | fill_region keeps the polygons that take | drc and lvs at both levels: passed       |
|       | database, and the fill script dropped        |           | no shape in a pass; Metal4 and Metal5    | (whole run at 1f41928). make fill-       |
|       | polygons where a pass placed nothing and     |           | shapes 1 um apart; top metal fill 3 um   | timing: run record "Fill faults and the  |
|       | placed a few shifted squares closer than the |           | from drawn wires (TM1Fil.c, TM2Fil.c).   | TM2.bR marker" and specification,        |
|       | space.                                       |           |                                          | section 8.5                              |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| C6    | Sixteen mutants survived the testbench (7 in | lesser    | A partition bench at its own pins, a     | mutants at both levels: passed, 5        |
|       | the partition, 9 at the top), among them     |           | coupling-fault SRAM model for BIST, and  | survivors in the partition and 8 at the  |
|       | clock-gate enables and the SRAM read enable, |           | assertions on every clock-gate enable    | top, each argued in the run record       |
|       | which change power only.                     |           | and SRAM read enable (specification,     | "Surviving mutants". make check-gates:   |
|       |                                              |           | section 5.5).                            | passed (whole run at 1f41928)            |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| C7    | About 4,000 repair buffers in a partition    | lesser    | Cell budget by cause (specification,     | Run record "Repair buffers by cause";    |
|       | and 6,200 in the top appeared between        |           | section 9.1); idle repair buffers        | partition final database 28,157 cells    |
|       | synthesis and the final database, with no    |           | removed in the partition after repair on |                                          |
|       | budget by cause.                             |           | the global routes.                       |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| C8    | No stage fixed what the flow's own           | lesser    | ECO stage on each level's routed         | Every mode of both levels met its limits |
|       | functional repair left for the other modes.  |           | database, one session a mode             | at both corners, so nothing was repaired |
|       |                                              |           | (flow/<level>/eco.tcl).                  | (whole run at 1f41928). The repair       |
|       |                                              |           |                                          | branch has not run on a database with a  |
|       |                                              |           |                                          | miss                                     |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| G1    | Grid review: with the proposed grid the drop | note      | Ring kept at 6 um.                       | ir at the top: passed, VDD 0.535% and    |
|       | model gave 0.81% (VDD) and 0.76% (VSS), the  |           |                                          | VSS 0.373% against 1.2% (whole run at    |
|       | bottleneck moving to the 6 um ring between   |           |                                          | 1f41928)                                 |
|       | taps.                                        |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| G2    | Grid review: a middle channel of 47.52 um,   | serious   | Channel kept at 29.76 um, one strap set  | Built outline 3,464.64 x 2,539.40 um;    |
|       | which aligns the mirrored column with one    |           | a column.                                | floorplan check: passed                  |
|       | strap set, breaks the 30 um limit on         |           |                                          |                                          |
|       | channels.                                    |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| G3    | Grid review: the abstract's TopMetal1        | serious   | Partition straps drawn to its outline;   | routing at the top: passed, no open,     |
|       | obstruction covers the partition, so feeds   |           | feeds stop inside the pin.               | short or rule violation (whole run at    |
|       | into the 7.34 um pin margin are shorts to    |           |                                          | 1f41928)                                 |
|       | the router and the routing check (164 were   |           |                                          |                                          |
|       | seen).                                       |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| G4    | Grid review: the grid generator trims a      | serious   | Each strip feed runs to the end of the   | Grid stage: 246 feeds for 164 pin lines, |
|       | strip strap at its last rail via, 1.2 to 4.9 |           | strap read from the database, and the    | none missing (whole run at 1f41928)      |
|       | um short of the halo, so a bridge of fixed   |           | stage stops if a pin has none.           |                                          |
|       | length misses it.                            |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| G5    | Grid review: cutting the strip straps over   | serious   | Strip straps run over the SRAMs as the   | grid and macros at the top: passed       |
|       | the SRAMs would leave them without TopVia1   |           | grid generator draws them.               | (whole run at 1f41928)                   |
|       | to their Metal5 straps.                      |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| G6    | Grid review: the 2 um TopMetal2 line in the  | lesser    | As C3.                                   | As C3                                    |
|       | channel is the open TM2.bR marker.           |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| G7    | Grid review: widths, spaces, via enclosures  | note      | None needed.                             | drc at the top: passed, no marker (whole |
|       | and current densities of feeds, vias and     |           |                                          | run at 1f41928)                          |
|       | ring at ten times margin to the LEF limits.  |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| G8    | Grid review: TopMetal1 tracks lost to the    | note      | Channels hold no rows.                   | routing at the top: passed, no open,     |
|       | straps in the strip and channels; the links  |           |                                          | short or rule violation (whole run at    |
|       | must not carry rail via stacks in the        |           |                                          | 1f41928)                                 |
|       | channel.                                     |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| G9    | Grid review: the drop analysis must see      | note      | Feeds overlap the pins by 2 um; taps at  | ir at the top: passed, VDD 0.535% and    |
|       | same-layer overlaps of feeds and pins as     |           | a quarter, half and three quarters of    | VSS 0.373% against 1.2% (whole run at    |
|       | connections, and the taps must follow the    |           | 3,464.64 um.                             | 1f41928)                                 |
|       | die width.                                   |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+

3 ECO 1 findings
================

ECO 1 (*Thaw-HPE ports and registers*, section 9) was reviewed from the
ports and registers document at revision 2 and the RTL patch alone, by a
review that had no part in the change. It was made while the ECO script
was first tried on a rebuild of release 1.0, and none of its findings
changed the RTL patch or the script's connections. It worked the cases
below through the patched RTL, in simulations of the patched RTL and of
a gate model of a spare-cell implementation, in static timing of the
released netlist, and on the spare map and the released database. The
faults it showed are listed below. Covered-by figures are from the whole
run of ``make signoff`` at commit d006d0f.

+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| Id    | Failing case                                 | Severity  | Fix                                      | Covered by                               |
+=======+==============================================+===========+==========================================+==========================================+
| E1    | The RTL patch came without a bench change,   | serious   | eco/eco1_bench.patch: revision 2 values, | bench and gatesim of hpe_top_eco1:       |
|       | so the patched copy's bench failed 5 of its  |           | the 0x030 accesses expected refused, and | passed, 17 of 17 and 24 of 24 (whole run |
|       | 12 runs: ID read 0x4850_4502 where           |           | the tests unmapped and ident for every   | at d006d0f). The new tests fail on       |
|       | 0x4850_4501 was expected, the workload's     |           | case of this review (each behind a short | release 1.0's RTL (684 and 10 errors).   |
|       | write and read of 0x030 got apb_pslverr, and |           | test, since the bench takes twelve runs  |                                          |
|       | IDCODE read 0x2485_0001 in reset_jtag and    |           | at most).                                |                                          |
|       | dark_jtag.                                   |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| E2    | A transfer whose setup phase falls in the    | lesser    | No RTL change: the behaviour is release  | bench test unmapped: an access in the    |
|       | cycle that apb_presetn rises, or the next,   |           | 1.0's. Ports and registers, sections 4.3 | first cycle after apb_presetn refused    |
|       | meets the bridge still in reset (two         |           | and 7.3, define at once as no wait state | within two wait states (measured one),   |
|       | apb_pclk edges of its synchronizer) and ends |           | and give the two cycles after            | the next at once; passed (whole run at   |
|       | through the open-transfer path with          |           | apb_presetn.                             | d006d0f).                                |
|       | apb_pslverr after two or one wait states,    |           |                                          |                                          |
|       | where section 4.3 said every refused         |           |                                          |                                          |
|       | transfer ends at once.                       |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| E3    | The hand-off's spare check failed on any     | lesser    | The spare check and map count the spares | make checks-eco1 and make handoff-eco1   |
|       | spare input off its tie net, and the hand-   |           | that an ECO used (--eco, and the map's   | on the databases of the whole run at     |
|       | off read release 1.0's top, so it could not  |           | use column) and make handoff-eco1 reads  | d006d0f: passed; 9 groups used, every    |
|       | hand off 1.1. Once ECO 1's groups are spent, |           | the ECO's top. The reach after the ECO   | flip-flop within 74.4 um of a group with |
|       | 91 to 99 working flip-flops lie over 80 um   |           | is reported both for groups with any     | an unused cell, 38 beyond 80 um of an    |
|       | from a group with an unused gate.            |           | unused cell and for groups with an       | unused gate (reported); the spare map    |
|       |                                              |           | unused gate.                             | marks the 14 used cells.                 |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| E4    | The four-state reset bench held the idle bus | lesser    | eco/eco1_reset_x.patch holds X on the    | make check-eco1-reset and check-         |
|       | at 0, so an X on apb_paddr while apb_psel is |           | idle bus's address, data, direction and  | eco1-reset-netlist: every control output |
|       | low was never applied, and the check read    |           | enable in the patched copy's reset       | known on the patched RTL and on the      |
|       | release 1.0's RTL.                           |           | bench, and both of the ECO's reset       | ECO's netlist (whole run at d006d0f):    |
|       |                                              |           | checks read the patched copy.            | passed, every control output known.      |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| E5    | The specification (section 1.1) and the      | lesser    | Both give 32'h2485_0001, the integration | Documents at the release 1.1 commit.     |
|       | integration notes (section 6.3) still gave   |           | notes with release 1.0's value beside    |                                          |
|       | the IDCODE default 32'h1485_0001.            |           | it.                                      |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| E6    | Section 4.1 said that revision 1 answered an | lesser    | Sections 4.1 and 9 name that exception.  | Documents at the release 1.1 commit; the |
|       | unmapped access without an error in every    |           |                                          | bench's reset cases pass on both         |
|       | case, but release 1.0 refused it like every  |           |                                          | revisions.                               |
|       | address while the clk side was in reset or   |           |                                          |                                          |
|       | the handshake was busy.                      |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+

The cases that hold were these: an unmapped access in the first cycle
after ``rst_n`` ends and while the ``clk`` side is in reset (refused at
once, no request crosses); unmapped accesses throughout BIST, 304 of
them, with the port B hand-over untouched; unmapped and mapped accesses
back to back in both orders, and while a caught write keeps the crossing
busy; both ends of both ranges, their neighbours and the byte-lane bits
(the decode matches the document on all 4,096 byte addresses); the
refuse path's timing on ``apb_pclk`` and in shift (+5.8 ns estimated
with the new wires, against +6.7 ns in release 1.0); spare groups within
reach of the bridge, the read data and the TAP; and an X on the idle bus
after reset, which leaves every control output known. Each is a directed
case of the bench tests ``unmapped`` and ``ident`` or of the ECO's
sign-off and checks.

4 Release 1.2: area and power recovery
======================================

Release 1.2 keeps the function of revision 2 and makes the next mask
set smaller and lower in power. Its plan folds the CORDIC into one
register set, builds the reset, scan-enable and test-mode trees from a
stated plan of fanout 8, takes the reset off registers whose state no
output shows, removes idle buffers, orders the scan chains by placement
with lock-up latches, and derives a new outline. The plan was reviewed
from the plan itself, the specification,
*Thaw-HPE ports and registers* (revision 2) and the integration notes,
with figures from the run records, by a review that had no part in it
and read neither the RTL nor the flow. Release 1.0 and 1.1 figures are
those of the whole run at 1f41928 and, for counts by cause, of the run
at a3d2544 (specification, sections 7 to 9). A tree of fanout 8 for N
sinks is counted as N/8 buffers rounded up, then that count over 8, up
to one buffer. First drafts of the folded CORDIC, the combine and the
partition's datapath registers were written while the review ran, and
none of them entered the design before it. Every fix below is for the
plan and the specification, and the test or run that covers each one is
named in the column at the right. The later change of the combine to one
lane was reviewed in the same way, from the same documents and the cycle
model of the partition schedule (A16 and A17).

The findings are listed below.

+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| Id    | Failing case                                 | Severity  | Fix                                      | Covered by                               |
+=======+==============================================+===========+==========================================+==========================================+
| A1    | Reset, scan-enable and test-mode buffers of  | serious   | The plan lists the register groups that  | Report of the tree step (buffers, levels |
|       | a partition, at most 900. ``scan_en``        |           | lose their reset, with their flip-flop   | and largest fanout per net) and          |
|       | reaches all 4,861 scan flip-flops, so its    |           | counts at both levels, before RTL work,  | ``scripts/repair_budget.py`` by cause on |
|       | tree of fanout 8 alone takes 608, 76, 10, 2  |           | and carries their tie cells in the cell  | the final databases of both levels:      |
|       | and 1 buffers, 697 in all, and ``test_mode`` |           | budget. The tree nets are left out of    | planned                                  |
|       | took 14 in release 1.0. That leaves 189 for  |           | the repair's count as well as its        |                                          |
|       | the reset, which serve about 1,310 sinks     |           | changes, so groups of 8 are kept. A      |                                          |
|       | (164, 21, 3 and 1 buffers). At least 3,520   |           | level whose groups fall short keeps the  |                                          |
|       | of the 4,832 reset flip-flops must therefore |           | target and lists the miss with its       |                                          |
|       | lose their reset, and their tie cells add    |           | figure.                                  |                                          |
|       | about 440 cells. At the top ``scan_en``      |           |                                          |                                          |
|       | (3,466 sinks) takes 497 and ``test_mode``    |           |                                          |                                          |
|       | 12, so the reset may reach about 1,960 of    |           |                                          |                                          |
|       | 3,368 sinks, and about 1,410 flip-flops lose |           |                                          |                                          |
|       | their reset (176 tie cells). The plan gives  |           |                                          |                                          |
|       | neither count. Every tree buffer also drives |           |                                          |                                          |
|       | exactly 8 loads, the count at which the      |           |                                          |                                          |
|       | routed repair began a round that stopped on  |           |                                          |                                          |
|       | legalization (run record *Repair buffers by  |           |                                          |                                          |
|       | cause*, section 3), and groups of 7 would    |           |                                          |                                          |
|       | take 814 buffers for ``scan_en`` alone.      |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| A2    | Clustering of the top's trees by centroid.   | lesser    | Groups are formed inside each placement  | Report of the tree step (largest         |
|       | The top's reset and scan-enable sinks lie in |           | region (each side margin and the strip), | distance from a buffer to its centroid,  |
|       | the strip and in both side margins, which    |           | the levels above join the regions at     | slew at slow), and slack at both corners |
|       | are about 3,160 um apart. A group of the     |           | free rows along the strip, and each tree | in ``func`` and ``mbist`` and electrical |
|       | upper levels (55, 7 and 1 buffers for        |           | is rooted at the output of its reset     | at the top: planned                      |
|       | ``scan_en``) that joins sinks of both        |           | synchronizer's test bypass multiplexer   |                                          |
|       | margins and the strip has its centroid over  |           | or at its port buffer. Recovery and      |                                          |
|       | a partition or a channel, where the top      |           | removal are timed at both corners before |                                          |
|       | places no cell, so its buffer is legalized   |           | the nets are held.                       |                                          |
|       | up to several hundred microns from that      |           |                                          |                                          |
|       | point and its net grows by as much. The      |           |                                          |                                          |
|       | trees are then held from repair, so a        |           |                                          |                                          |
|       | removal miss at fast on such a net can no    |           |                                          |                                          |
|       | longer be mended.                            |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| A3    | Outputs fed by registers without reset. The  | serious   | The rule is stated against the check. A  | make check-reset and check-reset-netlist |
|       | plan takes the reset off registers whose     |           | register loses its reset only if no      | on the release 1.2 RTL and final         |
|       | state no output shows, but the four-state    |           | judged output can take its value while   | netlists, and one run with the prefetch  |
|       | reset check judges every top output except   |           | the block is idle after reset. The       | buffer's reset removed, which must fail: |
|       | ``scan_out``, data included (``axis_tdata``, |           | stream's prefetch buffer, the read data  | planned                                  |
|       | ``apb_prdata``, ``jtag_tdo``). The stream's  |           | of the bridge and the register file, and |                                          |
|       | output flip-flops load in every cycle in     |           | the TAP keep their resets.               |                                          |
|       | which ``axis_tvalid`` is low (*Thaw-HPE      |           |                                          |                                          |
|       | ports and registers*, section 6). If the     |           |                                          |                                          |
|       | prefetch buffer behind them loses its reset, |           |                                          |                                          |
|       | they can load its unknown head word in the   |           |                                          |                                          |
|       | first cycle after ``rst_n``, and the check   |           |                                          |                                          |
|       | fails on ``axis_tdata``. The read data       |           |                                          |                                          |
|       | behind ``apb_prdata`` and the TAP's shift    |           |                                          |                                          |
|       | register behind ``jtag_tdo`` are alike.      |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| A4    | Chain length after ordering by placement.    | serious   | Bands are cut by flip-flop count, 243 or | check-scan (scan shift simulation,       |
|       | The 20 chains of a partition hold 243        |           | 244 a chain in the partition and at most | lengths and clock domains) on the placed |
|       | flip-flops on average (4,861 over 20), 97%   |           | 250 at the top, with the serpentine      | partition in CI and on the final         |
|       | of the limit of 250. Cut into bands of equal |           | inside each band and both ends of a      | netlists of both levels: planned         |
|       | height (51.98 um), the bands beside the      |           | partition chain near its west edge. No   |                                          |
|       | banks have logic on 721 of 1,554 um. At the  |           | chain ends on the first stage of a       |                                          |
|       | partition's mean density (4,861 flip-flops   |           | synchronizer (specification, section     |                                          |
|       | on 1,296,752 um2 outside the banks) a middle |           | 6.2).                                    |                                          |
|       | band holds about 303 flip-flops and a band   |           |                                          |                                          |
|       | beside the banks about 141, so the middle    |           |                                          |                                          |
|       | chains break the limit.                      |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| A5    | Clock of the lock-up latch.                  | serious   | The latch takes the launching            | slack in ``shift`` at fast at both       |
|       | ``sg13g2_dllrq_1`` is open while ``GATE_N``  |           | flip-flop's clock net and stands beside  | levels and flat (hold at least +0.05     |
|       | is low. Clocked from the capturing           |           | it. It passes the bit at that clock's    | ns), electrical (fanout) at both levels, |
|       | flip-flop's branch, it is still open when    |           | falling edge, so the capture may come up | check-scan through the latches: planned  |
|       | the launching flip-flop changes, so a        |           | to half a period (20 ns in shift) after  |                                          |
|       | capture edge later than the launch still     |           | the launch. Latches are chosen from the  |                                          |
|       | takes the new bit and the hold miss stays.   |           | placement before the clock tree and      |                                          |
|       | Inserted after the clock tree, which         |           | built as its sinks, or the leaf clusters |                                          |
|       | clusters eight sinks to a leaf, the latch's  |           | leave room for them. Chains begin and    |                                          |
|       | ``GATE_N`` makes a ninth load on the         |           | end at ports and never cross a           |                                          |
|       | launching leaf, over the fanout limit that   |           | partition's edge, so no latch is needed  |                                          |
|       | sign-off checks.                             |           | at either end.                           |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| A6    | Scan enable in shift is not timed. The shift | lesser    | A project check times ``scan_en`` in     | ``make check-scan-enable`` (run record   |
|       | constraints hold ``scan_en`` and             |           | ``shift`` as an input from its port      | *Port repairs and scan enable, 1.3*,     |
|       | ``test_mode`` high as constants (integration |           | against ``clk`` and ``apb_pclk`` at 40   | section 5), which fails in               |
|       | notes, section 5.2), and the layout's        |           | ns, setup and hold at every scan-enable  | ``make check-bad-inputs`` with 41 ns on  |
|       | constraints give the ``scan_en`` tree no     |           | pin of both levels and flat.             | the first cells of the partition's tree: |
|       | timing (run record *Repair buffers by        |           |                                          | passes on release 1.3, least setup       |
|       | cause*), so no analysis measures the target  |           |                                          | +12.704 ns and least hold +0.177 ns      |
|       | that scan enable is met in shift. A check    |           |                                          |                                          |
|       | that cannot run fails.                       |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| A7    | Buffer removal at the top. On a copy of the  | serious   | The bottom row keeps free sites beside   | Top route stage log with no legalization |
|       | top at a3d2544 the removal took out 349      |           | the ``scan_out`` port buffers until the  | failure and its repair round kept, and   |
|       | buffers. The repair on the extracted routes  |           | last repair round, and decap fills them  | slack at fast at the top and             |
|       | then stopped on legalization (a gap of 3     |           | afterwards. The removal is set at the    | check-flat-timing, hold at least +0.05   |
|       | sites between a hold cell and a decap cell   |           | top only once a copy shows the routed    | ns: planned                              |
|       | in the bottom row) and undid its round, so   |           | repair's round kept and flat hold at     |                                          |
|       | the 489 hold cells of that round were        |           | fast of at least +0.05 ns.               |                                          |
|       | missing and sign-off hold fell from +0.103   |           |                                          |                                          |
|       | to +0.074 ns. The top's target of 300        |           |                                          |                                          |
|       | buffers with 2 ns of slack needs about 785   |           |                                          |                                          |
|       | of 1,085 removed, and flat hold must gain 22 |           |                                          |                                          |
|       | ps over release 1.1 (+0.028 ns).             |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| A8    | Cell targets. By the causes counted at       | serious   | The units over plan become required cuts | ``scripts/count_cells.py`` and           |
|       | a3d2544 (specification, section 9.1) the     |           | with their own figures: the inverse      | ``scripts/repair_budget.py`` by cause on |
|       | partition loses 898 tree buffers (1,798 to   |           | transform (1,368 over plan) and line     | the final databases of both levels:      |
|       | 900) and 382 buffers with 2 ns of slack (532 |           | buffer (777) in the partition, and the   | planned                                  |
|       | to 150) and gains about 440 tie cells, so    |           | combine (4,099) at the top. The plan     |                                          |
|       | 28,157 cells become about 27,320, over       |           | derives each level's count by cause      |                                          |
|       | 26,500 by 820 or more, since part of that    |           | before design work, with the spares of   |                                          |
|       | removal was already made at 1f41928. The top |           | A9.                                      |                                          |
|       | loses 3,276 cells in the CORDIC (5,076 to    |           |                                          |                                          |
|       | 1,800), 795 tree buffers, 785 buffers with   |           |                                          |                                          |
|       | slack and 300 hold cells on scan data, and   |           |                                          |                                          |
|       | gains 176 tie cells, so 27,397 cells become  |           |                                          |                                          |
|       | about 22,420 before the lock-up latches,     |           |                                          |                                          |
|       | over 22,000 by about 420.                    |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| A9    | Spare share at the top. The top's 203 groups | lesser    | Each side margin takes one line of       | ``scripts/check_spares.py`` on the final |
|       | (812 instances) are set by its area, 105 on  |           | groups on its centre line, 105 um apart  | top (share and farthest flip-flop):      |
|       | the 120 x 138 um grid and 98 added beside    |           | (every point of a 120 um margin within   | planned                                  |
|       | flip-flops, most of them in the side         |           | 80 um), 21 a margin, and the strip keeps |                                          |
|       | margins, and not by its cell count. The      |           | its staggered grid of about 64 groups.   |                                          |
|       | strip loses about 12% of its height and the  |           | About 106 groups give 424 instances,     |                                          |
|       | margins none, so about 193 groups remain,    |           | 1.9% before the groups added beside      |                                          |
|       | 772 instances or 3.5% of 22,000 cells, over  |           | single flip-flops.                       |                                          |
|       | the spare check's band of 1.5 to 3.0%.       |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| A10   | Top outline. With the partition at 52%       | lesser    | The plan states the aspect that it       | ``scripts/check_floorplan.py`` on the    |
|       | (1,563.84 x 1,047.06 um, A11) and the strip  |           | accepts and derives it. A 4:3 die at     | placed top in CI (outline, aspect, pin   |
|       | at 52% (22,000 cells at 17.09 um2 and the    |           | this width needs a strip of about 415 um | sides): planned                          |
|       | SRAMs, 1,061,360 um2 over a core width of    |           | (39% used), and 4:3 by narrower margins  |                                          |
|       | 3,397.44 um, 83 rows or 313.74 um), the die  |           | would leave 52 um for their 280 wires.   |                                          |
|       | is 3,445.44 x 2,482.70 um, 1.39:1. That is   |           | The east pins take a pitch of at most    |                                          |
|       | 4.1% over 4:3, against 2.3% in release 1.0.  |           | 2.6 um or continue beside the east       |                                          |
|       | The 118 east pins at today's pitch of 2.83   |           | margin.                                  |                                          |
|       | um take 331.8 um, more than the strip's      |           |                                          |                                          |
|       | 313.74 um.                                   |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| A11   | Partition outline. The cells that the plan   | note      | The outline is derived from the measured | ``scripts/count_cells.py`` on the final  |
|       | removes are layout buffers and tie cells of  |           | cell area of a release 1.2 database, not | partition, 52% utilization: planned      |
|       | about 10.5 um2 (the layout added 51,575 um2  |           | from the count, and the top (A10) and    |                                          |
|       | in 4,929 cells to the synthesized netlist    |           | the TopMetal2 pitch (A12) follow it.     |                                          |
|       | with its scan twins), not cells of the mean  |           |                                          |                                          |
|       | area of 19.18 um2. Removing 1,657 of them    |           |                                          |                                          |
|       | frees about 17,300 um2, and 52% then gives a |           |                                          |                                          |
|       | core of 3,246 sites by 275 rows (1,558.08 x  |           |                                          |                                          |
|       | 1,039.50 um), the height of release 1.0 and  |           |                                          |                                          |
|       | 3.84 um wider, because release 1.0 was built |           |                                          |                                          |
|       | at 53.2%. Only cuts of synthesized logic     |           |                                          |                                          |
|       | shrink it. At the mean area the outline      |           |                                          |                                          |
|       | would be 1,563.84 x 1,047.06 um.             |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| A12   | TopMetal2 pitch and the partition's fill     | lesser    | The TopMetal2 pitch and                  | drc and ir at the top on the merged,     |
|       | lanes. The top's strap pairs repeat every    |           | ``PART_STRAP_LANES`` are derived in one  | filled GDS: planned                      |
|       | tenth of a partition height and a row        |           | place from the partition height of the   |                                          |
|       | channel, and the partition's GDS keeps       |           | new outline.                             |                                          |
|       | TopMetal2 fill out of lanes at those heights |           |                                          |                                          |
|       | (``PART_STRAP_LANES``). A partition 1,047.06 |           |                                          |                                          |
|       | um high (the outline at the mean area, A11)  |           |                                          |                                          |
|       | moves the pitch from 108.41 to 107.654 um,   |           |                                          |                                          |
|       | and moves strap centre k (0 to 18) by 0.378  |           |                                          |                                          |
|       | um times k plus one. From k = 5 on, the      |           |                                          |                                          |
|       | shift is more than the 2 um between the      |           |                                          |                                          |
|       | lanes' clearance of 5 um and the 3 um of     |           |                                          |                                          |
|       | TM2Fil.c, so 14 of the 19 straps break that  |           |                                          |                                          |
|       | rule in the merged GDS.                      |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| A13   | Antenna cure at the partition's ``clk`` pin. | lesser    | The diode is placed on the pin's net     | New project check that every partition   |
|       | In release 1.0 the clock tree builder took   |           | after the clock tree and held there, or  | input's net holds a diode in the final   |
|       | the diode at the ``clk`` pin as a sink and   |           | the abstract gives the ``clk`` pin its   | DEF, and the stricter antenna deck on    |
|       | moved it to a leaf net, so the pin's net,    |           | gate area.                               | the merged GDS: planned                  |
|       | whose gates are ``bank_clk_root`` beside the |           |                                          |                                          |
|       | pin and ``clkbuf_0_clk`` 718 um away, has    |           |                                          |                                          |
|       | none (specification, section 8.6). A diode   |           |                                          |                                          |
|       | placed at the pin before the tree, as the    |           |                                          |                                          |
|       | plan allows, moves again.                    |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| A14   | CORDIC tests. The unit bench                 | lesser    | The unit bench gives each vector after   | ``phase_cordic_tb`` and                  |
|       | ``phase_cordic_tb`` gives a vector every     |           | the previous ``out_valid``, with random  | ``field_combine_tb`` against the model,  |
|       | cycle, which the folded unit refuses, and    |           | gaps, and covers a zero input, both ends | make check-gates, test=workload in bench |
|       | the new assertion fires on the second        |           | of the angle table (A[0] = 8192, A[13] = | and gatesim: planned                     |
|       | vector. With one iteration a cycle the       |           | 1) and ``rst_n`` in mid-vector. The      |                                          |
|       | latency is 16 cycles (1 + 14 + 1), and the   |           | drain of the gate check becomes 1 + 14/K |                                          |
|       | gate check, which allows the gate open for 8 |           | cycles (15 for K = 1), and the gate      |                                          |
|       | cycles after the last input (specification,  |           | stays open in reset (specification,      |                                          |
|       | section 5.5), fails on every vector.         |           | section 5.2).                            |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| A15   | Power. Release 1.1 draws 135.4 mW, 122.0 mW  | note      | The power cuts come from the breakdown,  | Breakdown of release 1.1 by the new      |
|       | in the four partitions (4 x 30.51) and 13.4  |           | in the clock network (5.5 mW a           | project script, then sign-off power at   |
|       | mW in the top's own logic. At 28.5 mW a      |           | partition), the banks (5.3 mW), the      | the workload (typical corner) at both    |
|       | partition the block draws 114.0 plus 13.4 =  |           | register clock pins and the logic, each  | levels of release 1.2: planned           |
|       | 127.4 mW, so the block target follows from   |           | with its measured effect. The top's own  |                                          |
|       | the partition's with 0.6 mW to spare. The    |           | logic may not grow by more than 0.6 mW.  |                                          |
|       | area changes bring almost none of the 2.0 mW |           |                                          |                                          |
|       | that a partition must lose, because the      |           |                                          |                                          |
|       | reset, scan-enable and test-mode nets do not |           |                                          |                                          |
|       | switch at the workload, leakage is 0.03 mW a |           |                                          |                                          |
|       | partition and the CORDIC's gate is open 144  |           |                                          |                                          |
|       | of the 9,216 cycles of a frame.              |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| A16   | Lane period in the quoted figures. The       | lesser    | The specification's table of section 4.5 | ``python3 model/cycle_model.py           |
|       | plan's margins (232, 176, 120 and 64 cycles) |           | is given from the model at the lane      | --sideband 246 --combine 76`` (PASS,     |
|       | and budgets (477, 421, 365 and 309) come     |           | period of section 4.4 (``--combine       | ``u_part3`` 52 cycles) and ``--sideband  |
|       | from the model's default of 72 cycles from   |           | 76``), with the budget of each partition | 298 --combine 76`` (FAIL at              |
|       | grant to grant. The lane cannot grant again  |           | and the first failing sideband time. At  | ``u_part3``), at 86b1539                 |
|       | earlier than 74 cycles after a grant         |           | the RTL's least period of 74 cycles      |                                          |
|       | (specification, section 4.7), and a wait is  |           | ``u_part3`` keeps 58.                    |                                          |
|       | bounded by 76 cycles a stream (section 4.4). |           |                                          |                                          |
|       | At 76 cycles the margins are 232, 172, 112   |           |                                          |                                          |
|       | and 52 and the budgets 477, 417, 357 and     |           |                                          |                                          |
|       | 297. The first sideband time that misses is  |           |                                          |                                          |
|       | 298 cycles at ``u_part3``, not the 374       |           |                                          |                                          |
|       | cycles of the plan.                          |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| A17   | Bound of the grant wait. The 204 cycles      | lesser    | Section 4.4 states the bound of three    | ``make unit-benches                      |
|       | measured by the unit bench are less than     |           | lane periods (228 cycles) and the        | UNIT_BENCHES=field_combine``, run        |
|       | three streams of 69 beats, so that bench     |           | lowest-numbered-first order. Section 4.7 | ``+same_cycle``: four requests in one    |
|       | never had all four partitions requesting in  |           | takes that wait for the last partition.  | cycle in 40 rows, grants lowest-numbered |
|       | one cycle. It matches the model with the     |           | The earlier held case is replaced by the | first, longest wait 228 cycles at        |
|       | partitions' inputs 8 cycles apart instead of |           | figures of A16.                          | ``u_part3``. Fails on a copy of          |
|       | 16. With all four in one cycle, ``u_part3``  |           |                                          | ``field_combine`` with the order         |
|       | waits three lane periods, 228 cycles, and a  |           |                                          | reversed                                 |
|       | copy of the model with equal input offsets   |           |                                          |                                          |
|       | keeps 4 cycles at ``u_part3``. The           |           |                                          |                                          |
|       | specification still bounds a wait by 76      |           |                                          |                                          |
|       | cycles (section 4.4), puts 61 cycles of lane |           |                                          |                                          |
|       | wait in the latency table (section 4.7), and |           |                                          |                                          |
|       | the held case of this section relies on the  |           |                                          |                                          |
|       | grant waiting only for the other group, with |           |                                          |                                          |
|       | 176 cycles kept at ``u_part2``. All three    |           |                                          |                                          |
|       | are false with one lane.                     |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+
| A18   | Cells of the transform's delay lines. The    | serious   | Stage 1 multiplies by constant products  | fft32, ifft8, sideband and hpe_part unit |
|       | whole run at 79253c6 placed 28,448 cells in  |           | (fft_w16_multiply); stages 1 and 2 shift | benches at widths 12, 14, 16; make       |
|       | the partition against 26,500. Its gated      |           | under drain gates, and stage 0 is two    | check-gates with bad cases               |
|       | rings read a multiplexer of SPAN inputs on   |           | shift registers of 8 taken in turn with  | gate_fft32_bank and gate_fft32_line;     |
|       | 36 bits, about 1,250 cells, and stage 1's    |           | a 2:1 read (fft_bank_stage). Function,   | whole run at 3904f57 (run record Area    |
|       | general multiplier (3,645 cells by unit      |           | latency and rounding unchanged.          | and power recovery, sections 7 and 8)    |
|       | synthesis) multiplies only by the unit and   |           |                                          |                                          |
|       | three constants. Going back to lines that    |           |                                          |                                          |
|       | shift on every clock costs about 1.6 mW for  |           |                                          |                                          |
|       | stage 0 alone, against a margin of 2.7 mW.   |           |                                          |                                          |
+-------+----------------------------------------------+-----------+------------------------------------------+------------------------------------------+

The cases that hold were these. The folded CORDIC keeps a latency of 9
cycles with two iterations a cycle and takes 16 with one. The two
records of a lane group are handed off one at a time, so with one
iteration a cycle the last record of a frame comes at most 14 cycles
later, 2,387 of 2,800 cycles with the longest lane wait (specification,
section 4.7). A grant waits only for the other group's stream (at most
76 cycles, section 4.4), so the pair deadline keeps its margins (176
cycles at ``u_part2``, section 4.5). Of the 100 cycles from the last
grant to the last record (section 4.7), 72 are the stream, so the
waiting record starts within about 35 cycles of the stream's end even
with 7 more cycles of CORDIC, while the next group's stream ends at
least 72 cycles after it, and no stream ends over a waiting record. A
frame cut short still gives 16 records at the legal pace, ``rst_n`` in
mid-vector clears the count and the valid, and BIST waits for the
combine, which waits for every record's ``rec_done``, before it empties
the slots. A zero input gives piston 0 and magnitude 0 through the zero
flag, z wraps modulo 2^16 by definition, and x and y stay inside 24 bits
(2^21 times 1.414 times 1.647 is below 2^23).

The trees add no register stage to any reset, so ``test_mode`` still
bypasses every reset synchronizer, the crossings check sees the same
synchronizers and the scan shift takes its resets from the pins. The
partition's registers have latencies within 0.11 ns of each other (1.425
to 1.533 ns at slow), so removal at fast holds there with the tree's own
delay, and the six stages of multiplexer and tree take a small part of
the 8.47 ns that recovery has at slow. One tie cell for at most 8 reset
pins stays within the fanout limit, where the top's tie net to 43 reset
pins took 39 buffers in release 1.0.

``sg13g2_dllrq_1`` is open while its clock is low, the right polarity
for rising-edge flip-flops, adds no shift cycle and has an active-low
reset that is tied high. The scan shift simulation traces a chain
through a latch's data input, and ``scan_out``, which a latch without
reset may feed, is printed and not judged by the four-state check. Each
chain stays in one clock domain, so no latch is needed between domains.

At 52% for 26,500 cells of 19.18 um2 the partition core is 3,218 sites
by 273 rows (1,544.64 x 1,031.94 um), which leaves 711.36 um between the
banks along each edge and a band of 649.26 um between the north and
south banks, and the 143 pins at 4.19 um pitch take 594.30 um of that
band. The channels stay at 29.76 and 29.48 um, and the six taps a rail
follow the die width. TopMetal2 ring sides 5 um apart passed TM2.bR with
and without shielding on a copy of the top (run record *Fill faults and
the TM2.bR marker*), and the ring then needs 21 um outside the core,
within the present ring margins of 24 and 22.68 um.

With one combine lane the following cases hold. A partition's window
lines end at least 16 cycles after those of the partition before it,
because pair ``p`` goes to partition ``p >> 4``, so the grants come in
partition order and the four requests of A17 never meet in one cycle.
Gaps inside lines do not change that. On a copy of the cycle model whose
pin schedule takes one ``pix_valid`` gap a line, of 0 to 7 cycles before
a pair drawn at random from 0, 1, 8, 15, 16, 17, 31, 32, 33, 47, 48, 49
and 63, 40 stimuli at 72-cycle lines kept at least 45 cycles at
``u_part3`` (52 without gaps), and 24 stimuli each at 73, 76, 80 and 88
cycles with gaps of up to the line's idle time less one kept at least 76,
all with a 246-cycle sideband and 76-cycle lane periods. None of these
runs overran a line buffer or a write queue. Seven cycles is the longest
gap, because a line start needs one cycle of ``pix_line`` low. The
repository's model has no gap option, so these runs are not repeatable
from the checkout.

The weight of channel ``4*row + c`` stays in word
``64*(2*row + (c >> 1)) + s``, with the half selected by ``c``, so every
weight word is read twice a row instead of once and the weight map is
unchanged. Between two streams at least ten cycles (beats 64 to 68 and
the handshake) read no weight, so an APB weight access still completes
in the next gap, and the longest run of reads is still one stream of 64
cycles. The wait states given in *Thaw-HPE ports and registers*, section
4.3, are testbench figures and must be measured again. Each record's
``weight_update`` flag covers its own 64 cycles of accumulation, so a
weight written between two streams of one row flags both records
whenever the bit was set, as the rule requires. Records still reach the
slot in channel order within a row, at the fixed words ``4*ch`` to
``4*ch+3``, and ``COMPLETED`` still waits for all 64 words, so no
register, word order or timing promise of the ports changes for the APB
reader or the stream.

A stream end now leaves one record of 19 cycles, and the next stream end
is at least 74 cycles later, so ``field_combine``'s assertion that no
stream ends over a waiting record holds with 55 cycles to spare. At the
worst arrival the last ``fld_request`` comes at 2,130 cycles, the wait is
at most 228 cycles (A17), the stream and one record take 91 and the
packet 67, which gives 2,516 cycles, under the limit of 2,800. Dark
windows and empty regions keep the sideband's fixed time and 69 beats,
and a padded window row is generated at one pair a cycle on 72-cycle
line starts, which is the regular case of A16 (52 cycles at
``u_part3``). BIST waits for every record's ``rec_done``, which with one
lane comes at most four lane periods and one record after the last
request. A reset of ``rst_n`` in mid-stream clears the partitions and
the combine together, so the next accepted frame starts at row 0 on
every partition. This holds only if the accumulator and the
``weight_update`` flag of the lane, which keep no reset, are loaded
rather than added to at beat 0.
