=================================
Top hold in mbist at port B
=================================

The top's last whole sign-off run failed ``slack`` in ``mbist`` with 8
hold misses into the BIST address pins of port B of ``u_results``, worst
-0.226 ns at slow. Timing the routed database in ``mbist`` alone gave the
same endpoints:

.. code-block:: text

   u_results.u_sram/B_BIST_ADDR[2] (RM_IHPSG13_2P_256x32_c2_bm_bist)  3.215  3.047  -0.168 (VIOLATED)
   ...
      0.719    3.215   library hold time

The macro asks 0.72 ns of hold on these pins at slow. Their launching
flip-flops are in ``u_mbist_results`` on ``clk``, and port B is clocked by
``clk`` only in ``mbist``. The layout was repaired with the functional
SDC, in which the port-B clock multiplexer passes ``apb_pclk``, so these
paths were asynchronous and never repaired.

The layout now reads ``constraints/hpe_top/layout.sdc``, the functional
constraints with the multiplexer's gate enables left free, so that both
clocks reach port B and repair sees the March's paths as well. Sign-off
still times each mode with its own SDC.

===========================  ============  ============
mbist, routed top            Before        After
===========================  ============  ============
Hold WNS slow (ns)           -0.168        +0.196
Hold WNS fast (ns)           -0.096        +0.046
===========================  ============  ============

The figures are the router's timing of the routed database with
extracted parasitics, one corner at a time.
