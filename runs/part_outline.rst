=================================
Partition outline from synthesis
=================================

The plan sized the partition core at about 1,500 x 1,000 um from an
estimate of 430,000 um2 of cells. The core is now derived in the
partition's settings from the synthesized netlist: its cell area, plus
14.5 um2 for each flip-flop's scan twin, plus 30,000 um2 for trees,
repair and spares, plus the four banks, over a utilization of 52% at
an aspect ratio of 3:2.

The first placement ran on an early RTL of 27,752 cells with 5,129
flip-flops (783,332 um2 with the banks). That set a core of 1,600.32 x
1,069.74 um, placed at 51.5% with 1.06 ns of setup slack. The 20 scan
chains of the partition then held 257 flip-flops each, over the limit
of 250:

.. code-block:: text

   scan: warning, 5129 flip-flops need chains of 257, over the limit of 250

A later RTL synthesized to 23,498 cells with 4,857 flip-flops, so the
core was derived again, at 1,554.24 x 1,039.50 um (3,238 sites by 275
rows). The following table gives both runs at placement, with clocks
ideal and 5% OCV at the slow corner.

==========================  ===================  ===================
Figure                      First                Resized
==========================  ===================  ===================
Synthesized cells           27,752               23,498
Flip-flops                  5,129                4,857
Core (um)                   1,600.32 x 1,069.74  1,554.24 x 1,039.50
Placed cells                30,983               26,360
Utilization placed          51.5%                51.1%
Setup WNS func (ns)         1.062                1.146
Setup WNS mbist (ns)        1.062                1.146
Hold WNS, ideal (ns)        -0.421               -0.431
Longest scan chain          257                  243
==========================  ===================  ===================

The worst setup path of the resized run is a bank read, from
``u_bank3.u_sram`` to ``u_banks.g_bank[3].output_data[4]`` (1.146 ns),
then the FFT's stage 1 multiply (``u_multiply.y_q``, 1.85 ns). Hold is
not repaired before the clock tree, and routing, the clock tree and
the final utilization were not run. The outline must be derived once
more from the frozen RTL, since the top is sized from it.
