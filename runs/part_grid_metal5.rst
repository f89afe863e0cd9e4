==========================================
Partition grid with Metal5 over the rows
==========================================

The first power grid of the partition ran Metal5 straps over the whole
core, on a pitch of 100.8 um, beside the Metal1 rails and the TopMetal1
straps. The grid generator stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (9.6000, 253.0400) - (1508.6400, 268.6000) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Metal1 and Metal5 both run horizontally in this kit, so a Metal5 strap
of one net lies over the rails of the other and blocks their via stacks
to TopMetal1. The straps were taken off the rows and kept over the
banks only, where they cross the banks' upright Metal4 supply pins on a
30.24 um pitch and rise to TopMetal1. The rails reach TopMetal1 through
stacked vias on the 75.6 um strap pitch.

The following table compares the two grids.

==========================  ===================  ==================
Item                        Before               After
==========================  ===================  ==================
Metal5 straps               whole core           over the banks
Grid generation             PDN-0179, stopped    complete
TopMetal1 straps            4.0 um, 75.6 um      4.0 um, 75.6 um
==========================  ===================  ==================

The static drop of the new grid was not analysed in this run.
