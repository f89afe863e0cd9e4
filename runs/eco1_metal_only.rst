=====================
ECO 1, metal only
=====================

ECO 1 refuses an APB access to an address that holds no register and
moves the revision in ``ID`` and ``IDCODE`` to 2 (*Thaw-HPE ports and
registers*, section 9). It was made in the top's spare cells on release
1.0's final database, with every cell, its place and the clock tree kept,
and Metal4 and above unchanged. The figures below come from the whole
run of ``make signoff`` at commit d006d0f on a clean checkout, which
rebuilt release 1.0 and the ECO and gave ``SIGNOFF PASS`` at ``hpe_part`` (29 checks), ``hpe_top`` (30) and
``hpe_top_eco1`` (31).

1 Mapping
=========

The patched RTL (``eco/eco1_rtl.patch``) adds the decode of the unmapped
ranges to the bridge's refuse term and changes two constants. Its logic
was mapped onto the released netlist by hand, by reading the cones of the
registers that change and simulating both netlists against the patched
behaviour on 8,192 biased random vectors before the script was written.
Three cuts serve.

* The bridge's NAND4 ``_18113_`` gives ``refuse | results_region`` from
  the ready, acknowledge and busy flags and ``~results_region``. Its last
  input becomes ``~(results_region | unmapped)``, which is
  ``a11 | ~(a10 | a9 | a8 | a7 | h)`` with
  ``h = ~a6 & a5 & (a4 | a3 & a2)``, eleven two-input gates.
* ``_00899_`` is 1 exactly at word 0 of the register file's held address.
  The inverter ``_18297_`` takes it and gives ``~idsel``; bit 1's term at
  C1 of ``_18301_`` becomes ``~_01273_ | idsel`` (one NAND), and bit 0's D
  becomes ``D0 & ~idsel`` (two NANDs).
* The TAP's NAND ``_34319_`` set ``data_shift[28]`` on capture of IDCODE
  and the inverter ``_32986_`` cleared ``data_shift[29]``. The two gates
  swap bits, which needs no spare cell.

The spare cells used are listed below, by group, in the order of the
script.

=====  ================  ==============  ================================  ====================
Group  Cell              Output          Function                          Place (um)
=====  ================  ==============  ================================  ====================
42     spare_42_nand     eco1_a32_n      ~(a3 & a2)                        (3417.60, 202.23)
42     spare_42_nor      eco1_a4_n       ~a4                               (3421.44, 202.23)
41     spare_41_nand     eco1_low        a4 | a3 & a2                      (3332.64, 209.79)
24     spare_24_nand     eco1_mid_n      ~(a5 & low)                       (3395.04, 81.27)
24     spare_24_nor      eco1_h          h = ~a6 & a5 & low                (3398.88, 81.27)
41     spare_41_nor      eco1_a109_n     ~(a10 | a9)                       (3332.64, 213.57)
116    spare_116_nor     eco1_a87_n      ~(a8 | a7)                        (3266.40, 153.09)
116    spare_116_nand    eco1_high       a10 | a9 | a8 | a7                (3262.56, 153.09)
23     spare_23_nor      eco1_above_n    ~(a10 | w)                        (3261.12, 81.27)
22     spare_22_nor      eco1_accept_n   ~(a11 | ~(a10 | w))               (3124.32, 81.27)
22     spare_22_nand     eco1_accept     ~(results_region | unmapped)      (3120.48, 81.27)
123    spare_123_nand    eco1_bit1_term  ~_01273_ | idsel                  (2941.92, 330.75)
186    spare_186_nand    eco1_bit0_n     ~(D0 & ~idsel)                    (3193.92, 338.31)
121    spare_121_nand    eco1_bit0       D0 & ~idsel                       (3284.64, 349.65)
=====  ================  ==============  ================================  ====================

The rewired pins are listed below.

========================================  ==================  ================================
Pin                                       New net             Purpose
========================================  ==================  ================================
``_18113_/D``                             ``eco1_accept``     last input of the refuse NAND4
``_18297_/A``                             ``_00899_``         inverter gives ~idsel
``_18301_/C1``                            ``eco1_bit1_term``  bit 1's register term
``u_regs.reg_read_data[0]$_DFF_PP0_/D``   ``eco1_bit0``       bit 0 of the read data
``_34319_/A``                             ``_15962_``         NAND takes bit 29's shift term
``_32986_/A``                             ``_17295_``         inverter takes bit 28's
``u_tap.data_shift[28]$_DFFE_PP0P_/D``    ``_15963_``         bit 28 from the inverter
``u_tap.data_shift[29]$_DFFE_PP0P_/D``    ``_17296_``         bit 29 from the NAND
========================================  ==================  ================================

2 Routing
=========

The connections left 42 nets to route. The 31 new nets and nets that
lost a pin were routed whole; their released wiring lay on Metal3 and
below, which the script checks. The ten address nets behind the input
buffers and ``_00899_`` only gained pins and reach Metal5, so they kept
their released wiring and each got a branch from its nearest straight
piece on Metal2 or Metal3. Every other net was held as fixed shapes in
the scratch session, 27,276 nets with 460,153 shapes. The route stayed
on Metal2 and Metal3, and the router's passes took under two seconds:

.. code-block:: text

   eco1: 14 spare cells used, 31 nets routed whole, 12 branches added to 11 nets
   eco1: 27276 nets held with 460153 shapes, 42 nets to route
   Total wire length = 3828 um.
   Total wire length on LAYER Metal2 = 1251 um.
   Total wire length on LAYER Metal3 = 2577 um.
   Total number of vias = 277.
   splice: 42 nets replaced, 0 vias added, build/hpe_top_eco1/7_eco1.def

The spliced DEF has the same COMPONENTS and SPECIALNETS sections as
release 1.0's, byte for byte, and differs only in the 42 nets' entries
and the 14 new nets' count. A rebuild from the same commit gives the same
DEF (the trial and the whole run wrote identical files). The picture
below, from ``make picture-eco1``, shows the nets (green) and the spare
cells over the south-east of the top, with the SRAM ``u_results`` in the
middle and the address pins on the east edge.

.. image:: images/eco1_nets.png
   :width: 600
   :alt: ECO 1 nets and spare cells in the south-east of the top


3 What failed on the way
========================

Each attempt was run on a rebuild of release 1.0 and judged by
``signoff run signoff/hpe_top_eco1.toml --only`` with the layout checks.
The attempts are listed below.

====  =====================================================  ==========================================================
Try   Change                                                 Result
====  =====================================================  ==========================================================
1     Decode read from the address ports' own nets, which    electrical failed: ``port_buffers: 10 ports meet logic
      run on Metal3 and below, so that every touched net     with no buffer or pad between``
      could be routed again whole
2     Decode read behind the input buffers. Their nets       routing failed: 3 shorts and 5 cut shorts between
      reach Metal5, so each keeps its wiring and gets a      address nets, 2 Metal2 spacing faults on ``_00899_``;
      branch; the branch's own old wiring left out of the    the branches could not see the neighbours' old wiring
      scratch session
3     Old wiring of a branched net as special wiring of the  the router found no access point at the old pin
      same net                                               (DRT-0073)
4     Old wiring held under a name of its own with the old   routing failed: one Metal1 min-area fault, a via stack
      pins, the branch joined to a trimmed piece of it       to a diode that the router's antenna cure had inserted
                                                             in the scratch session and that the splice left out
5     As 4, with the router's antenna cure left out          the layout checks passed; the whole run followed
====  =====================================================  ==========================================================

The scratch session also stopped once on ``write_def``, which can't
write a special wire of odd width (ODB-0465) as some pin patches are, so
the held shapes are removed before it writes the touched nets. Its
router reports 19 min-area faults on the held copies at the ends of the
trimmed pieces, which the spliced layout does not have, and none on a
routed net.

4 Timing before and after
=========================

The ECO's timing sessions (``make eco1-timing``, router extraction, both
corners loaded) timed every mode of the released top and of the ECO with
no repair. Each mode's worst setup and hold slack stayed as it was, and
the paths through the changed pins moved as listed below (``func``,
slow corner).

=====================================================  ===========  ===========
Path                                                   Release 1.0  ECO 1
=====================================================  ===========  ===========
``apb_paddr`` to ``u_apb.held_write_data`` (refuse)    +7.676 ns    +6.206 ns
``u_apb.held_address`` to ``u_regs.reg_read_data[1]``  +2.031 ns    +0.787 ns
``u_apb.held_address`` to ``u_regs.reg_read_data[0]``  +2.643 ns    +1.549 ns
``u_tap.state`` to ``u_tap.data_shift[29]``            +47.045 ns   +47.008 ns
worst setup, slow and fast, every mode                 +0.663 ns    +0.663 ns
worst hold, slow and fast, every mode                  +0.057 ns    +0.057 ns
=====================================================  ===========  ===========

Sign-off read the paths to the read data as the ECO's worst: the
register file's word-0 decode ``_00899_`` lies some 460 um from the
inverter that now takes it, and the path is held by the 8.47 ns bound
of the crossing from ``apb_pclk`` to ``clk``. The figures of the whole
run are listed below.

==============================  ==============  ==============
Figure                          Release 1.0     ECO 1
==============================  ==============  ==============
setup, sign-off (slow, func)    +0.405 ns       +0.236 ns
hold, sign-off (fast, func)     +0.042 ns       +0.042 ns
setup, flat (slow, func)        +0.470 ns       +0.145 ns
hold, flat (fast, func)         +0.028 ns       +0.028 ns
worst slew (slow)               0.337 ns        0.338 ns
power at workload               135.4 mW        135.4 mW
drop, VDD and VSS               0.535%, 0.373%  0.535%, 0.373%
summed drop at 1.25 times, VDD  0.733%          0.734%
==============================  ==============  ==============

The release's worst setup path starts at ``scan_in[95]``; the ECO's is
``u_apb.held_address[3]`` to ``u_regs.reg_read_data[1]``.


5 Masks
=======

The ECO's final GDS was compared with release 1.0's, flattened, layer by
layer by XOR (``make check-eco1-gds``, 280 s). The layers that differ
are listed below; the other 42 layers, every base layer among them, are
the same.

===========  ===========  ===========  =========  ========
Layer        Shapes, 1.0  Shapes, ECO  XOR um2    Polygons
===========  ===========  ===========  =========  ========
Via1         3,785,631    3,785,645    1.205      44
Metal2       5,186,375    5,186,578    245.559    158
Metal2 fill  692,212      692,233      2,398.934  618
Via2         2,106,123    2,106,205    7.142      202
Metal3       2,302,611    2,302,787    512.413    75
Metal3 fill  745,219      745,334      1,256.059  625
===========  ===========  ===========  =========  ========

.. code-block:: text

   Changed masks  Via1 Metal2 Via2 Metal3
   GDS COMPARE PASS: no base layer differs

Metal1 gained 14 shapes, the landing pads of new Via1 cuts, each inside
a pin that was already drawn, so its mask is unchanged. The fill of
every other layer, Activ and GatPoly included, is that of release 1.0.
The comparison was seen to fail on a copy of release 1.0's GDS with one
flip-flop moved by 5 um (Activ, GatPoly, Cont, pSD and NWell named) and
to pass on a copy with one Metal2 square added, naming Metal2 alone
(``make check-eco1-gds-bad``).


6 Sign-off and checks
=====================

The ECO's whole sign-off run read as follows.

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  rtl          7 of 7 items passed, 851 s
   PASS  routing      6 of 6 items passed, 414 s
   PASS  bench        17 of 17 items passed, 311 s
   PASS  gatesim      24 of 24 items passed, 500 s
   PASS  mutants      2 of 2 items passed, 1359 s
   PASS  goals        7 of 7 items passed, 0 s
           note: nets_rerouted = 42, with no bound
   SIGNOFF PASS hpe_top_eco1: 31 passed; not applicable: rebuilt, faults, record

The frozen check found no change of ports, pins, pin order, outline,
placement, base layers, clock tree, Via4, Metal5, TopVia1, TopMetal1,
TopVia2 or TopMetal2, and counted 0 cells added, removed, resized or
moved and 42 nets rerouted. The used spares kept their places and the
netlist is not among the kept items, so the ``[frozen]`` table needs no
``except`` entry. Equivalence proved all 3,538 registers'
next states equal to the patched RTL's synthesized netlist; the rtl
check proved 3,432 of 3,570 against the patched RTL and held the rest
(the combine's products) over random runs, as for release 1.0. The
mutation check drew from the patched RTL: 27 of 30 and 15 of 20 caught,
with the same survivors as release 1.0 (section 7). The record check
wrote the ECO's 17 figures to ``runs/signoff.csv`` (``--record``) and so
compared nothing; release 1.0's two runs passed their record checks.

The project's checks that the same ``make signoff`` ran on the ECO's
database (``make checks-eco1``) are listed below.

======================  ====================================================================
Check                   Result on the ECO's database
======================  ====================================================================
scan shift              passed, 96 chains, 22,798 flip-flops; the change is observed by
                        chain 95 (``apb_pclk``, 89 flip-flops behind the refuse term) and
                        chain 89 (the two read-data bits); the TAP's bits 28 and 29 are in
                        no chain
four-state reset        passed on the patched RTL and on the ECO's netlist, with X on the
                        idle bus; every control output known
spares                  passed, 9 groups used (14 cells), 798 unused spare instances
                        (2.91%), every flip-flop within 74.4 um of a group with an unused
                        cell; to a group with an unused gate the farthest is 119.1 um and
                        38 flip-flops lie beyond 80 um (reported, not judged)
decap                   passed, 43.67%
summed drop             passed, VDD 0.734% and VSS 0.505% at 1.25 times the power
flat timing             passed, setup +0.145 ns and hold +0.028 ns (func)
GDS against release     passed, no base layer differs; masks Via1, Metal2, Via2, Metal3
stricter antenna deck   no marker on the ECO's final GDS (1,174 s)
======================  ====================================================================


7 Hand-off
==========

``make handoff-eco1 HANDOFF_RELEASE=1`` built the views of release 1.1
into ``build/handoff_eco1`` from a clean checkout of commit 17a6a6b, on
the databases and sign-off runs of the whole run at d006d0f, and ended
with ``HANDOFF DONE``. Its manifest lists 36 files and reads:

.. code-block:: text

   release    1.1, release build from a clean checkout
   commit     17a6a6b3f07209378ea06240d0f59ecce197abe6
   checkout   clean
   run        make signoff at d006d0f

The top's GDS check found the four partition instances with the
partition's own filled GDS. The spare map lists the 14 used cells of 9
groups, none used and not listed and none listed and not used, and
``changed_masks.txt`` names Via1, Metal2, Via2 and Metal3.

``signoff run signoff/hpe_top_eco1.toml --release`` on the same build
gave ``SIGNOFF PASS hpe_top_eco1: 32 passed``; its record check compared
the recorded figures (19 of 19 items passed). The CI run on a clean
clone of commit 3c1dae0 passed every step in 982 s, the ECO's bench step
in 47 s.

8 Unchecked
===========

* The settle mutant (13 in this draw, 14 in release 1.0's) has no test.
  The March starts four cycles after the synchronized select is seen,
  which no port shows, and the sign-off's design check keeps the bench
  from probing inside the design; BIST's end moves by at most two cycles,
  which the synchronizers and handshake hide. The other seven survivors
  are those argued in run record "Surviving mutants".
* The unit benches in ``tb/unit`` of the patched copy still expect
  revision 1 (``apb_reg_tb`` reads ID 0x4850_4501 and unmapped addresses
  without an error). Neither the sign-off nor make runs them, and they
  were not patched.
* The spare groups' reach after the ECO is judged to a group with any
  unused cell, its flip-flop included. 38 flip-flops near the bridge lie
  beyond 80 um of a group with an unused gate.
* The reach figure of ``make checks-eco1`` counts a used group's unused
  flip-flop; the gate reach was measured at commit 1c5a8db on the same
  database with the added report line.

