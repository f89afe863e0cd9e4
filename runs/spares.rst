=====================
Spare groups
=====================

The project's spare check on the rebuilt databases reported:

.. code-block:: text

   build/hpe_part/6_final.def
     spare instances                 384 of 27912 placed cells, 1.38%
     farthest flip-flop             96.4 um  u_banks.g_bank[3].output_data[14]$_DFF_PP0_
   build/hpe_top/6_final.def
     spare instances                 668 of 26566 placed cells, 2.51%
     farthest flip-flop             88.8 um  u_tap.state[0]$_DFF_PP0_
   FAIL  spare share 1.38% outside 1.5 to 3.0%

The plan's grid of 120 x 138 um was sized for 18,000 cells a partition,
and the partition has about 28,000, so its share fell short of about 2%.
Groups also moved: a group placed 56 um from a bank output register stood
85 um from it after the clock tree and routing had legalized their cells
again. Flip-flops at the core edge beside a bank, and those in the top's
side margins, were farther than 80 um from any grid point.

Three changes followed. The partition's grid is 100 x 115 um, so that any
point is within 66.5 um of a group. Every flip-flop left beyond 72 um of
a point after global placement, and again after legalization, gets a
group beside it. Once legalized, the groups are held in place (FIRM). The
top drops the grid points on partitions and in blockages and covers its
margins by the second rule.

=======================  ==============  ==============  ==============  ==============
Level                    Share before    Share after     Farthest before Farthest after
=======================  ==============  ==============  ==============  ==============
partition                1.38%           1.99%           96.4 um         76.4 um
top                      2.51%           2.99%           88.8 um         72.4 um
=======================  ==============  ==============  ==============  ==============

The top's share is near the check's upper bound of 3.0%, because its
flip-flops in the side margins need groups of their own. An earlier
placement of the same settings, with the TAP's reset synchronizer still
in a chain, read 3.19% and failed the bound.
