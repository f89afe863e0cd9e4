==================
Top placement
==================

The top was synthesized with ``hpe_part`` as a black box, timed by the
partition's slow view, and placed with the four partitions in a 2 x 2
array above a strip of 96 rows (362.88 um) for its own logic, the
weights SRAM and the results SRAM. The strip height is derived in the
top's settings from the synthesized cell area with scan twins and
35,000 um2 of placement growth, with the SRAMs, at 52%.

The following table gives the first placement (partition of 1,619.52 x
1,084.86 um) and the one after both outlines were derived again.

==========================  ===================  ===================
Figure                      First                Resized
==========================  ===================  ===================
Die (um)                    3,467.52 x 2,585.52  3,375.36 x 2,540.16
Synthesized cells           24,133               20,599
Placed cells                28,215               24,573
Flip-flops in chains        3,437                3,469
Setup WNS func (ns)         0.625                0.318
Setup WNS mbist (ns)        0.625                0.318
Hold WNS, ideal (ns)        -0.431               -0.364
==========================  ===================  ===================

The worst setup path of the resized run is the reset's recovery check
at ``u_router.win_data[69]`` (0.318 ns), through a chain of repair
buffers, which the reset tree of the next stage replaces. The worst
data path runs from ``u_part3`` to ``scan_out[61]`` (0.638 ns).

The scan chains miss their limit. The top has 12 chains of its own for
3,469 flip-flops, and 3,347 of them are on ``clk``:

.. code-block:: text

   scan: clock clk has 3347 flip-flops in 10 chains of up to 335
   scan: warning, chains of 335 on clk, over the limit of 250

At least 14 chains on ``clk``, one on ``apb_pclk`` and one on
``jtag_tck`` are needed, so ``scan_in`` and ``scan_out`` must grow by
four bits at the top. Routing, the clock tree and flat timing across
the partitions were not run.

Camera capture
==============

In the resized run the pixel capture registers were placed by their
fanout, up to 962 um from the camera pins, where the pixel inputs
leave only 2.7 ns inside the block. They are now held in a region of
the west margin beside the camera pins and set next to their own pins
before legalization.

==========================  ===================  ===================
Figure                      Before               After
==========================  ===================  ===================
Farthest capture register   962.6 um             45.2 um
Setup WNS func (ns)         0.318                0.822
Hold WNS, ideal (ns)        -0.364               -0.443
==========================  ===================  ===================

The worst setup path is now ``u_part2`` to ``scan_out[55]`` (0.822 ns)
and the worst inner one the weights read into ``u_combine.weight_word``
(0.854 ns). Two camera inputs, ``pix_frame`` and ``pix_line``, still
pass an inverter before their registers, because those registers
reset to 1 and the flow allows no flip-flop with a set pin, so
synthesis stores their complement.
