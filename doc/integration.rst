==========================================
Thaw-HPE chip integration
==========================================

1 Design
========

Thaw-HPE is delivered as one hard block, ``hpe_top``, for the sensor
ASIC's chip level. It holds four placed copies of the hardened partition
``hpe_part`` (``u_part0`` to ``u_part3``), its own logic in a strip along
the south edge, two SRAMs, a supply ring and a grid that covers the whole
die up to TopMetal2. The chip connects to it only at its signal pins on
the west, east and south edges and at its six supply taps per rail on the
north and south edges. The function, ports and registers are given in
*Thaw-HPE holographic phase extractor, block specification* and
*Thaw-HPE ports and registers*.

The views are built from the final databases by ``make handoff`` into
``build/handoff``. The target reads what the layout and sign-off runs left
in ``build/`` and reruns no stage of the flow. It stops when an input is
missing and lists every file with its size and SHA-256 in
``manifest.txt``, under the commit and the run that built the databases and
each level's sign-off verdict. A file that a sign-off run recorded among
its inputs is marked there, so the GDS and the partition's views can be
matched to the run that judged them.

1.1 Figures and runs
--------------------

Release 1.4 is handed off from the run described in the run record
*Ring clearance at the north partitions, 1.4*: a clean clone of commit
2a8eeb8 built both levels from the RTL to filled GDS, the top's ECO,
stream and fill ran again at commit 8209cc0, and each level's sign-off
run gave ``SIGNOFF PASS``. Its partition is release 1.2's
bit for bit (its ``7_eco.def``), and its top is release 1.3's RTL laid
out again from the grid, with the ring 2 um clear of the north
partitions and the ECO's resized repeaters. The figures that releases
1.3 and 1.4 change are listed below from their runs. The partition's
power moved in release 1.3 because the bench's workload window starts
9,707 ns later. The partition's other figures hold for all three
releases. The top's other figures in sections 2 to 7 are release 1.2's
and were not read again from the runs of releases 1.3 and 1.4, except
the supply taps (section 3.2).

=================================  ==================  ==================  ==================
Figure                             Release 1.2         Release 1.3         Release 1.4
=================================  ==================  ==================  ==================
top, setup at slow / hold at fast  +0.795 / +0.112 ns  +0.425 / +0.110 ns  +0.773 / +0.105 ns
flat, setup / hold                 +0.645 / +0.096 ns  +0.410 / +0.107 ns  +0.721 / +0.091 ns
block power at the workload        121.52 mW           119.72 mW           119.68 mW
partition power at the workload    27.13 mW            26.75 mW            26.75 mW
static drop VDD, top               0.379%              0.389%              0.445%
drop of both, x1.25                0.520%              0.531%              0.601%
top's placed cells                 16,284              16,820              16,580
top's spare groups                 106                 119                 114
=================================  ==================  ==================  ==================

Unless a table names another run, the other figures of sections 2 to 7
come from the whole run of release 1.2, ``make signoff`` at commit 2a960f1,
from a clean clone, and from the final databases that it built. Its
partition is that of the run at commit 0943c51 bit for bit, which gave
the partition's figures first. That run gave ``SIGNOFF OPEN`` at both
levels: the partition's mutation draw is caught at 80% against 85%, and
the top passes every check but the levels check, which follows the
partition's verdict (section 8). The same command at commit 0e1875d
built the same databases and gave the same figures, and proved both
final netlists equal to the RTL (``make equiv-final``, with scan enable
held at 0). The same command at commit 90c83bb, which adds a partition
bench of the clock-gate and read-enable rules, built the same databases
again and gave ``SIGNOFF PASS`` at both levels, with the same figures;
release 1.2 is handed off from it. The run at
commit d006d0f rebuilt release 1.1's databases, and the figures of ECO 1
(section 7.3) come from it. The generated files of ``build/handoff``
give the same figures for the databases handed off.

1.2 Hand-off views
------------------

The views in ``build/handoff`` are listed below.

=================================  ===========================================================
File                               Content
=================================  ===========================================================
``hpe_top.gds``                    final GDS of the block, filled, with the four partitions
                                   merged; copied once ``hpe_top_gds_check.txt`` passes
``hpe_part.lef``                   abstract of the partition
``hpe_part_slow.lib``,             timing model of the partition at 1.08 V and 125 C,
``hpe_part_typ.lib``,              1.20 V and 25 C, and 1.32 V and -40 C; copied once
``hpe_part_fast.lib``              ``hpe_part_views_check.txt`` passes
``hpe_part.v``, ``hpe_top.v``      final netlist of each level, fill and decap included;
                                   ``make equiv-final`` proves the same netlists equal to
                                   the RTL with scan enable held at 0
``hpe_block.v``                    ``hpe_part`` module followed by ``hpe_top``, the partition
                                   defined once
``spef/<level>_<corner>.spef``     parasitics of each level at the three sign-off corners
``sdc/<level>/``                   constraints of each mode, with ``modes.txt``
``spare_map_<level>.txt``          spare groups, cells, ties and reach (section 7)
``spare_check.txt``                the project's spare check on the same databases
``ir_results.txt``,                static drop of both levels and its map (section 3.3)
``drop_map_hpe_top.png``
``outline_<level>.txt``            outline, macros, grid, supply pins and signal pins
``manifest.txt``                   size and SHA-256 of every file, commit and run
=================================  ===========================================================

1.3 Releases and revisions
--------------------------

The releases of the block are listed below. The revision is the one that
``ID`` [7:0] and bits [31:28] of ``IDCODE`` report, and the behaviour of
each revision at the ports is given in *Thaw-HPE ports and registers*,
section 9.

=======  ============  ========  =============  =============  =========================================
Release  Commit        Revision  ``ID``         ``IDCODE``     Layout
=======  ============  ========  =============  =============  =========================================
1.0      81b172c       1         0x4850_4501    32'h1485_0001  from the RTL frozen at commit 3880fb4
1.1      bd634a1       2         0x4850_4502    32'h2485_0001  release 1.0 with ECO 1 (section 7.3),
                                                               metal and via layers only
1.2      bd66e4f       2         0x4850_4502    32'h2485_0001  revision 2 laid out anew for area and
                                                               power, every layer; layout of 2a960f1
1.3      tag v1.3      2         0x4850_4502    32'h2485_0001  release 1.2 with three repairs at the
                                                               top's ports, the top laid out anew
1.4      tag v1.4      2         0x4850_4502    32'h2485_0001  release 1.3 with the ring clear of the
                                                               north partitions, the top laid out anew
                                                               from its grid
=======  ============  ========  =============  =============  =========================================

Releases 1.1 to 1.4 report the same revision, so no register tells
them apart. Release 1.4 has the function, ports, outline and signal pins
of release 1.3. Its ring's north side and its north supply taps stand
3.48 um higher (section 3.2), its top's cells and wires differ, and its
hand-off's manifest names commit 9f6f196, the run of release 1.4
and the SHA-256 ``d523a815b51c1d84deb010286a05a428f49c6f09ac7561ceb22ed18cd7abca9b`` of its ``hpe_top.gds``. Release 1.3 differs from 1.2 at the ports in the three
repairs of *Thaw-HPE ports and registers* (sections 4.3, 7.3, 7.5 and 8)
and has the same outline, pins and taps; its hand-off's manifest names
commit f3819b8, the run of ``make signoff`` at eb447d6 and the SHA-256
``0cdce01d6844711e9f9e7d6cd025e68fff34e97400b7046981c84cbf47a7c4f9`` of
its ``hpe_top.gds``.
Releases 1.1 and 1.2 have the same function. They are told apart by
their layout and their hand-off:

* Release 1.1 keeps the die of release 1.0, 3,464.64 x 2,539.40 um,
  since ECO 1 moved no cell. Release 1.2 is laid out anew, with an
  outline derived from its own cell area (3,444.48 x 2,498.28 um,
  section 2.1), which its ``outline_hpe_top.txt`` gives.
* The supply taps of release 1.2 stand at a quarter, half and three
  quarters of its own die width (section 3.2), and its ring's two
  TopMetal2 sides stand 5 um apart instead of 2 um.
* The manifest of each hand-off names the release, the commit of the
  checkout that built the views and the SHA-256 of its ``hpe_top.gds``.
  Release 1.1's names commit 17a6a6b, the run of ``make signoff`` at
  d006d0f and ``44964037a21371793e5d6cafac0d00fc329d4266073561dd6b64a426950a821b``.
  A GDS rebuilt from the same commit differs from the one handed off in
  the dates of its library and cell headers alone, so the checksum names
  the file handed off, not a rebuild. The hand-off built for release
  1.2 names commit 0046601, a clean checkout, the run of ``make signoff``
  at 2a960f1 and
  ``615ffb87c0a86f1cb74ded088a0e344d5725d665a66f2199a072cf006feb2c15``;
  it ended ``HANDOFF DONE`` with both levels' ``SIGNOFF OPEN`` in its
  manifest. The hand-off of release 1.2 names commit 90c83bb, a clean
  checkout, the run of ``make signoff`` at 90c83bb, both levels'
  ``SIGNOFF PASS`` and
  ``b08b7ba589ec4dd58d973459759d2dd4e3129c603c2830bc7a4f2234cb6c02d1``;
  its release run fails at the partition's mutation check, which counts
  the design's bench alone (section 8). The one built before, from commit 592fa05 on the run
  at 0943c51, ended ``HANDOFF INCOMPLETE`` on the top's spare share.
* Only the hand-off of release 1.1 contains ``changed_masks.txt`` and the
  partition GDS of release 1.0, as listed below.

A release is rebuilt from its commit with ``make release
RELEASE=<commit>``, which exports that commit into a folder of its own
under ``build/release/`` and runs its own ``make signoff`` there, so the
scripts of an earlier release need not stand in the current tree. The
sign-off's lock check of that run compares the exported tree with the
lock folder beside it, which holds the locked files of the release's
own day and is placed there by hand.

Release 1.1's views were built by ``make handoff-eco1`` at commit bd634a1
into ``build/handoff_eco1``, from the ECO's database and sign-off run,
with the partition's views of release 1.0, by the same rules as in
section 1.2. Its ``hpe_top.gds``, ``hpe_top.v``, ``hpe_block.v``, the
top's SPEF and SDC, ``spare_map_hpe_top.txt``, ``spare_check.txt`` and
the drop results are the ECO's. It adds the files listed below.

=================================  ===========================================================
File                               Content
=================================  ===========================================================
``hpe_part.gds``                   the partition's filled GDS, release 1.0's, as merged into
                                   ``hpe_top.gds``
``changed_masks.txt``              the metal and via masks that differ from release 1.0, from
                                   the layer-by-layer comparison of the two final GDS
=================================  ===========================================================

The spare map marks each cell that the ECO used in its ``use`` column.
A release build (``HANDOFF_RELEASE=1``) refuses a checkout with
uncommitted changes, and the manifest names the release and the commit.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle with its origin at the lower left corner. The
partitions stand in a 2 x 2 array above the strip: ``u_part0`` (R0) and
``u_part1`` (MY) in the south row, ``u_part2`` (MX) and ``u_part3`` (R180)
in the north row, each with its pin edge towards a side margin. The main
dimensions are listed below. ``outline_hpe_top.txt`` gives every one of
them for the databases handed off.

======================  ========================  ============================================
Dimension               Value (um)                Set by
======================  ========================  ============================================
die                     3,444.48 x 2,498.28       ``outline_hpe_top.txt``, die
core                    3,396.48 x 2,449.44       ``outline_hpe_top.txt``, core
partition               1,563.36 x 1,047.06       ``outline_hpe_part.txt``, die
vertical channel        29.76                     ``channel_x``, ``flow/hpe_top/settings.tcl``
horizontal channel      29.94                     ``channel_y``, from the partition height
side margins            120.00                    ``side_margin``
strip                   87 rows, 328.86           ``die_aspect_limit``
ring margin             24.00 x 22.68             ``ring_margin_x``, ``ring_margin_y``
======================  ========================  ============================================

The die width is the sum of the two ring margins, the two side margins,
two partition widths and the vertical channel. Its height is the sum of
the two ring margins, the strip, two partition heights and the
horizontal channel. The die is 1.379:1. The top's cells, scan twins and
SRAMs at 50% would fill a strip of 68 rows, which would make the die
1.42:1, so the strip is grown until the die is within the aspect limit
of 1.38. The core's rows end at a whole row, 3.48 um below the north
edge of the north partitions.

2.2 Signal pins
---------------

Every signal pin lies on the die edge and is listed below by edge, with
the span of the pin centres. No pin is on the north edge.

=======  =======  ================================================  =====================  ======
Edge     Layer    Ports                                             Span along the edge    Pins
=======  =======  ================================================  =====================  ======
west     Metal3   ``pix_frame``, ``pix_line``, ``pix_valid``,       y 1,377.18 to          27
                  ``pix_data[23:0]``                                1,431.78
east     Metal3   ``axis_*``, ``apb_*`` with ``apb_pclk``           y 22.68 to 354.48      118
south    Metal2   ``clk``, ``rst_n``, ``jtag_*``, ``test_mode``,    x 1.92 to 3,496.32     202
                  ``scan_en``, ``scan_in[95:0]``,
                  ``scan_out[95:0]``
=======  =======  ================================================  =====================  ======

The camera pins lie next to the middle channel (y 1,421.28 to
1,451.22 um). Their capture flip-flops are held in a region of the west
margin 40.32 um deep beside them, and the receiver must meet the input
delay of 5.5 ns at 8.47 ns given in *Thaw-HPE ports and registers*,
section 1.

2.3 Layers
----------

The block routes signals on Metal2 to TopMetal1 and uses TopMetal2 for
supply only. Its grid and fill cover the whole die on every layer, so the
chip must route no wire over the block and must keep its own fill out of
the block's outline. The partitions block Metal1 to TopMetal1 over their
outlines in their abstract, and the top's wires pass them only through
the channels and the side margins.

3 Supply
========

3.1 Ring and grid
-----------------

The block has one supply, VDD at 1.2 V, and its ground VSS. The core ring
and grid inside the block are listed below.

========================  ==========  ========  ==========================================
Element                   Layer       Width     Placement
========================  ==========  ========  ==========================================
ring                      TopMetal1,  6.00      VSS 2.00 um outside the core and the
                          TopMetal2             north partitions, VDD 5.00 um outside VSS
straps over the die       TopMetal2   8.00      horizontal, a VDD and VSS pair every
                                                109.59 um
straps over the strip,    TopMetal1   4.00      vertical, 75.60 um pitch, on the lines of
margins and channels                            the partitions' supply pins, one set a
                                                column
feeds into the            TopMetal1   4.00      on the pin lines: from the strip, across
partitions                                      the middle channel and from the ring's
                                                north side
partition supply pins     TopMetal1   4.00      vertical, 75.60 um pitch, to the
                                                partition's outline, crossed by the
                                                TopMetal2 straps
SRAM straps               Metal5      2.20      30.24 um pitch, over the SRAMs only
cell rails                Metal1      0.44      along every row
========================  ==========  ========  ==========================================

Current reaches the partitions on the lines of their own supply pins.
The top's TopMetal1 straps take the partitions' pitch and lie on those
lines, the west column's set from the west margin to the middle channel
and the mirrored east column's set from there to the east margin. The
partitions' pins run to their outlines, and 246 TopMetal1 feeds join
them at the edges: each south-row pin to the top's strap below it in the
strip, each south-row pin to the north-row pin across the middle
channel, and each north-row pin to its own net's side of the ring.
TopVia2 arrays join a feed to TopMetal2 of its net where they cross. The
channels hold no cell rows, so their signal tracks are free of via
stacks.

The TopMetal2 pitch is a tenth of a partition height and the
horizontal channel. The straps stand symmetric about each partition's
mid-height, so that every orientation of a partition sees them at the
same place. The partition's GDS leaves lanes free of TopMetal2 fill for
them (``PART_STRAP_LANES`` in the Makefile), so a change of their pitch
or width needs a new partition GDS.

The ring's two sides stand 5 um apart all round the block, as TM2.bR
asks of lines wider than 5 um on a parallel run of the whole die. The
kit's DRC deck runs that rule shielded. The same separation without
shielding (``scripts/tm2_wide_space.drc``) finds no pair on the filled
top GDS of release 1.2, where it found 4 edge pairs on release 1.1's,
whose sides stood 2 um apart (run record *Outlines from the netlists
and a new ring*).

3.2 Supply taps
---------------

Current enters the block only at its taps: six per rail on the TopMetal2
ring, three on the north side and three on the south side, at a quarter,
half and three quarters of the die width. Each tap is a 20 x 6 um pin
shape on TopMetal2. The chip grid must join every tap from above or from
the outside of the ring and must not feed the block elsewhere. The taps
of the databases handed off are listed in ``outline_hpe_top.txt``, and
their centres are listed below.

=======  =====================  ==============  ==============
Rail     x (um)                 y south (um)    y north (um)
=======  =====================  ==============  ==============
VDD      861.12, 1,722.24,      6.68            2,491.60
         2,583.36
VSS      861.12, 1,722.24,      17.68           2,480.60
         2,583.36
=======  =====================  ==============  ==============

The block's drop analysis feeds each rail at the points of ``[power]``
in ``signoff/hpe_top.toml``, which are the centres above. Until commit
9a7c04d they stood at the taps of the first pass's outline (3,500.16 x
2,539.86 um), where the smaller die has no wire, and the sign-off's ir
check stopped on them.

3.3 Static drop
---------------

Static drop inside the block is limited to 2% of 1.2 V at 1.25 times the
power of the full-rate workload. It is shared as 1.2% for the top's grid
and 0.4% inside a partition at the workload's own power (block
specification, section 8.2), and drop from the chip grid to the taps
comes on top. ``ir_results.txt`` collects each level's worst drop per
rail from its sign-off run, without recomputing it, and adds both levels.
Its figures are listed below. The power is that of the testbench's
workload run (``test=workload``, mode ``func``, typical corner),
27.13 mW per partition and 121.52 mW for the block with its partitions
(release 1.1: 30.51 and 135.40 mW).

=====  ==========  =========  ========  ===========  ========================================
Rail   Level       Drop (mV)  Drop (%)  At 1.25 (%)  Worst terminal (level's coordinates, um)
=====  ==========  =========  ========  ===========  ========================================
VDD    partition   0.438      0.036     0.046        decap at (1,118.65, 178.26)
VDD    top         4.553      0.379     0.474        clock buffer at (138.68, 895.41)
VDD    both        4.991      0.416     0.520        limit 2.0 at 1.25 times the power
VSS    partition   0.451      0.038     0.047        filler cell at (819.84, 264.60)
VSS    top         3.963      0.330     0.413        slew buffer at (138.90, 877.27)
VSS    both        4.414      0.368     0.460        limit 2.0 at 1.25 times the power
=====  ==========  =========  ========  ===========  ========================================

Each level meets its share, and both together meet the limit.
``drop_map_hpe_top.png`` shows where the top's drop lies. The worst VDD
point lies in the west margin beside ``u_part0``, and the worst VSS
point in the strip near the die's middle, below the channel between
``u_part0`` and ``u_part1``. Release 1.1's top read 0.535% and 0.373%.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The block has three clock inputs, all asynchronous to each other, with
250 ps of setup and 50 ps of hold uncertainty and 5% OCV in every mode.
Their periods by mode are listed below.

============  ==========  ==========  ==========  =========================================
Clock         ``func``    ``mbist``   ``shift``   Use
============  ==========  ==========  ==========  =========================================
``clk``       8.47 ns     8.47 ns     40 ns       core, partitions, results port A, BIST
``apb_pclk``  20 ns       20 ns       40 ns       register bus, results port B in ``func``
``jtag_tck``  50 ns       50 ns       50 ns       TAP
============  ==========  ==========  ==========  =========================================

Each clock has its own tree inside the block. The port budgets count
from the mean arrival of that tree at the block's port registers. In
``func`` at slow these are 3.327 ns after the ``clk`` pin, 0.956 ns after
``apb_pclk`` and 0.443 ns after ``jtag_tck``, and 1.444 ns, 0.407 ns and
0.191 ns at fast, in the top's sign-off run at commit 2a960f1 (release
1.1: 3.183, 0.631 and 0.509 ns at slow). The chip's registers on the camera, stream and bus
interfaces must therefore be clocked at that latency, or the budgets
shift by the difference.

4.2 Resets
----------

``rst_n``, ``apb_presetn`` and ``jtag_trst_n`` are active low, asserted
asynchronously and released through a synchronizer in their own domain.
Each may be asserted alone, and the outcome at the ports is given in
*Thaw-HPE ports and registers*, section 7.3. In ``test_mode`` the
synchronizers are bypassed and the pins reset the registers directly.

4.3 Modes
---------

The modes are entered as listed below. Each has its own constraints in
``sdc/<level>/<mode>.sdc``.

===========  =======================================  =============================================
Mode         Entered by                               Notes
===========  =======================================  =============================================
``func``     ``test_mode`` = 0, ``scan_en`` = 0,      port B of ``u_results`` on ``apb_pclk``
             after the resets are released
``mbist``    in ``func``, a write of 1 to             the camera path stops at a frame boundary,
             ``CTRL.bist_start`` (APB 0x004 bit 3)    port B moves to ``clk``, done and fail per
             or the TAP's ``BIST_CTRL``               memory in ``BIST_STATUS`` and through the TAP
``shift``    ``test_mode`` = 1, ``scan_en`` = 1,      every clock gate open, resets from the pins
             ``clk`` and ``apb_pclk`` at 25 MHz
===========  =======================================  =============================================

Scan capture (``test_mode`` = 1, ``scan_en`` = 0) is not a mode of its own
in the constraints, and the datapath works only with ``test_mode`` low.

5 Partition views and timing
============================

5.1 Abstract
------------

``hpe_part.lef`` gives the partition's outline (section 2.1), its 143
signal pins on Metal3 along the west edge (y 230.58 to 833.28 um) and
its supply pins, the TopMetal1 straps (20 for VDD and 21 for VSS, 4 um
wide at 75.6 um pitch) that the top's TopMetal2 straps cross. The straps
run from the south edge to the north edge, where the top's feeds meet
them. Metal1 to TopMetal1 are blocked over the whole outline. Each of
the 83 input pins carries its gate area and its cumulative antenna
ratio inside the partition, which the top's router counts on. Every
input but ``clk`` has an antenna diode at the pin inside. The clock pin
has none, because the clock tree builder had moved the diode once
placed there onto a leaf net. Its gate area is 2.90 um2 and its
cumulative ratio 14.67 on Metal5.

5.2 Timing model
----------------

The partition's Liberty views are written from its final database with
the parasitics of the router's extraction, one corner a session, because
with several corners loaded every view would take the slow clock-to-output
and hide hold misses at the top. ``hpe_part_views_check.txt`` shows that
each view is at its own corner and that its delays fall from slow to fast
(median cell delay 3.363, 2.164 and 1.475 ns in release 1.2's views,
3.124, 2.010 and 1.368 ns in release 1.1's). The views are written
from the ``func`` constraints with ``sdc_no_driver`` set, under which the
constraints apply no ``set_driving_cell``, so no arc counts a port
driver. The views hold no source latency. The partition's own clock tree
(1.913 ns of mean latency at its port registers at slow, 0.811 ns at
fast, in the sign-off run at commit 0943c51; 1.809 ns at slow in release
1.1) is counted in the arcs from ``clk``, which read 2.58 ns (rising) and
2.53 ns (falling) from ``clk`` to ``fld_valid`` at slow and 1.10 and
1.08 ns at fast with the smallest input slew and load, in the views of
that run's database (2.28 ns at slow in release 1.1).

Every partition input is captured at its pin and every output leaves a
register, so the top's paths to and from a partition are register to
register with 65% of the period outside the partition. ``scan_en`` and
``test_mode`` have no arcs, because the ``func`` constraints hold them;
in ``shift`` they are held high and are static. The change of ``scan_en``
between shift and capture is timed by the project's scan-enable check
(``make check-scan-enable``): in ``shift``, freed from its case analysis,
from its port with half the 40 ns period against ``clk`` and ``apb_pclk``,
setup and hold at every scan flip-flop's scan-enable pin of the partition,
the top and the flat block, at the slow and the fast corner. The
partition's pins are timed in the flat run, as its views hold no arc.

5.3 Flat timing
---------------

Flat timing backs the views. ``make check-flat-timing`` links the top's
final netlist with the partition's in all four places and reads both
levels' sign-off parasitics, one corner a session, in every mode. Its
results are compared below with the top's own sign-off, which times the
partitions through their views. The difference is the slack with the
views less the flat slack.

======================  ============  ==============  ======================
Worst slack (ns)        Flat          With the views  Difference
======================  ============  ==============  ======================
setup, slow, ``func``   +0.645        +0.795          +0.150
hold, slow              +0.268        +0.333          +0.065
hold, fast              +0.096        +0.112          +0.016
setup, slow, ``shift``  +14.328       +14.333         +0.005
======================  ============  ==============  ======================

With the views, the worst setup path runs from ``scan_in[78]`` to the
scan input pin ``scan_in[18]`` of ``u_part3`` (timed in ``func`` too),
and the worst hold path between the two stages of the TAP's request
synchronizer. Flat, the worst setup path is the same port into the
flip-flop behind that pin (a delay-line register of the transform's
stage 1), the worst hold path at fast runs from the BIST sequencer's TAP
request synchronizer into ``tap_request_last``, and the worst at slow
from a bank command register into ``u_bank3``'s SRAM. Setup with the
views is 150 ps and hold at fast 16 ps better than flat, so a chip that
times the block through the views must keep that margin, and the flat
figures are the reference. At commit 0943c51 flat timing read +0.526 /
+0.089 ns against +0.681 / +0.099 ns with the views. In release 1.0 flat timing read +0.470 / +0.028 ns against
+0.405 / +0.042 ns with the views.

5.4 Timing the block
--------------------

The block is timed one corner a session with the files below. The SDC of
each mode reads the sign-off's helper ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which must be present. With ``::clock_tree_built`` set
to 1 before the SDC is read, the port delays count from the mean arrival
of the block's clock tree; without it they count from time zero and give
false misses at the ports.

============  ==================================================================================
Timing        Files
============  ==================================================================================
with views    ``hpe_part_<corner>.lib``, ``hpe_top.v``, ``spef/hpe_top_<corner>.spef``,
              ``sdc/hpe_top/<mode>.sdc``
flat          ``hpe_block.v``, ``spef/hpe_top_<corner>.spef``, and
              ``spef/hpe_part_<corner>.spef`` read with ``-path u_part<c>`` for each partition
============  ==================================================================================

The SPEF are the sign-off runs' own parasitics, extracted once with the
kit's rules and scaled per corner in capacitance (``spef/spef_sources.txt``).
Where a sign-off run has none, ``make handoff`` extracts the final DEF
with the flow's rules, which hold one model for every corner, and says so
in that file.

6 Test
======

6.1 Scan
--------

The block has full scan with 96 chains, each in one clock domain, of at
most 250 flip-flops. They shift at 25 MHz in ``shift``. Each chain takes
the flip-flops of one clock net (a clock gate's output or the free
clock) together and is ordered by placement. A lock-up latch
(``scan_lockup_*``, open while its clock is low) stands on each link
between flip-flops on different clock-tree leaves that would otherwise
need hold cells in shift: 23 in each partition and 12 at the top (18 at
commit 0943c51). The
chains are listed below, as the project's scan shift simulation reads
them on the final netlists of release 1.2.

===================  ==========================  ============  ==================  ==================
Chains               Ports                       Clock         Flip-flops a chain  Lock-up latches
===================  ==========================  ============  ==================  ==================
``u_part<c>``, 20    ``scan_in[20c+19:20c]``     ``clk``       235                 0 to 5 a chain
top, 15              ``scan_in[94:80]``          ``clk``       160 to 164          0 to 7 a chain
top, 1               ``scan_in[95]``             ``apb_pclk``  120                 none
===================  ==========================  ============  ==================  ==================

The shift passes through every chain, latches included, in the
project's simulation (``make check-scan``): 4,700 flip-flops in a
partition and 21,376 in the block.

``scan_out`` uses the same bits. The TAP's flip-flops and its reset
synchronizer are not in the chains, and no chain ends on the first stage
of a synchronizer. The spare flip-flops are not in the chains either.

6.2 Memory BIST
---------------

BIST runs March C- on all 18 memories at ``clk`` speed. It is started from
``CTRL.bist_start`` or the TAP's ``BIST_CTRL`` and reports busy, done and
a fail bit per memory in ``BIST_STATUS`` and through the TAP's
``BIST_STATUS``. It takes about 5,170 ``clk`` cycles (44 us) with an idle
pipeline, plus the drain of the frames in flight, and needs ``apb_pclk``
running for the hand-over of port B (block specification, section 6.3).

6.3 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
instructions ``IDCODE`` (4'b0001), ``BIST_CTRL`` (4'b1000), ``BIST_STATUS``
(4'b1001) and ``BYPASS`` (4'b1111). ``IDCODE`` is a parameter of
``hpe_top`` with the default 32'h2485_0001 (32'h1485_0001 in release
1.0). ``jtag_tdo`` changes on the falling edge of ``jtag_tck``, and
``jtag_tdo_en`` is high in Shift-DR and Shift-IR only. The block has no
boundary-scan register.

7 Metal-only ECO
================

7.1 Spare cells
---------------

Spare groups of four cells are placed over both levels, each with a scan
flip-flop (``sg13g2_sdfrbpq_1``), a two-input NAND (``sg13g2_nand2_2``), a
two-input NOR (``sg13g2_nor2_2``) and a tie-low cell (``sg13g2_tielo``).
Every input is tied to the group's tie cell (net ``spare_<group>_low``),
and the flip-flop's clock is on a leaf of the clock tree. The spare maps
list every group with its centre, its cells, their placement and the
source of each input. Their figures are listed below, from the project's
spare check (``scripts/check_spares.py``) on the final databases.

======================  ============  ============
Figure                  Partition     Top
======================  ============  ============
groups                  133           106
spare instances         532           424
placed cells            26,479        16,284
share of placed cells   2.01%         2.60%
farthest flip-flop      68.6 um       76.6 um
======================  ============  ============

The partition's groups stand on a staggered grid of rows 100 um apart
and groups 115 um apart (126 groups), 4 more stand beside flip-flops
that the grid leaves farther than 72 um away after global placement and
3 beside those still beyond 80 um after legalization. The top has no
grid: a greedy cover of its flip-flops places 99 groups after global
placement and 7 after legalization over the strip and the side margins
(block specification, section 8.4). Every flip-flop lies within 80 um
of a group at both levels, both shares lie in the project's window of
1.5 to 3%, and the spares of all four partitions and the top make up
2.09% of the block's 122,200 placed cells.

A partition's groups are in its own coordinates. The top's map gives
each partition's placement, and a point (x, y) of the partition lies at
(x0 + x, y0 + y) in ``u_part0`` (R0), (x0 + W - x, y0 + y) in ``u_part1``
(MY), (x0 + x, y0 + H - y) in ``u_part2`` (MX) and
(x0 + W - x, y0 + H - y) in ``u_part3`` (R180), with (x0, y0) the
instance's lower left corner and W x H the partition outline.

7.2 Procedure
-------------

A fix changes only the metal and via layers from Metal1 up. The base
layers (Activ, GatPoly, implants and Cont) and every cell's placement
stay as they are, and TopMetal2 stays supply only. A fix inside the
partition changes the one partition master, so all four instances change
with it. A fix is made in these steps, which ECO 1 (section 7.3) ran at
the top:

1. The change is made in the RTL as a patch in ``eco/``, which make
   applies to a copy, so that the released RTL and bench stay as they are
   and ``make signoff`` still rebuilds the release. The patched RTL is
   synthesized as the reference netlist. Once a later release takes the
   change into its RTL, the patches and the ECO's scripts leave its
   build, and the ECO is rebuilt from the commit of its own release
   (section 1.3).
2. The gates are chosen from the spare groups nearest to the logic, by
   the spare map of the level, and an existing gate may be rewired where
   its function serves. On a copy of the level's final database, each
   chosen spare input is taken off its tie net and joined to its new net,
   and the replaced connections are removed. No cell is added, moved or
   resized, and the fill cells stay. A port's net must meet its input
   buffer before any logic, so a fix reads an input behind the buffer.
3. The router moves the wires of neighbouring nets and clock trunks when
   it routes a few nets on a routed database, whatever their wire type,
   so the touched nets are routed in a scratch session in which every
   other net is held as fixed shapes. A net that lost a pin is routed
   again whole, so its released wiring must lie within the layers that
   the fix may change. A net that only gained pins keeps its released
   wiring and gets a branch from the nearest piece of it. The routed
   wiring is spliced into the connected DEF, and the router's own
   antenna cure is left out, since it inserts diodes.
4. The level's GDS is streamed and filled again. The fill of a layer
   that the fix does not touch comes out as before. The GDS is compared
   with the released one layer by layer by XOR (``make check-eco1-gds``
   for ECO 1), which fails on any base layer and lists the changed masks.
   A partition fix is followed by new views (``make abstract-part``) and
   by the top's GDS with the new partition.
5. The level is signed off by a configuration of its own with the same
   limits, the patched RTL and bench, the ECO's netlist as the final one
   and the reference netlist for the equivalence check, and a
   ``[frozen]`` table that holds ports, pins, outline, placement, base
   layers, clock tree and the held metal layers to the released database.
   Its goals forbid added, removed, moved and resized cells. A partition
   fix is followed by the top's run. The project's checks run on the new
   database, and ``make handoff`` writes new views and a new manifest.

7.3 ECO 1
---------

ECO 1 refuses an APB access to an address that holds no register and
moves the revision in ``ID`` and ``IDCODE`` to 2 (*Thaw-HPE ports and
registers*, section 9). It changes the top only. The scripts, make
targets and patches named in this section are those of release 1.1's
commit bd634a1. There ``make eco1`` runs the ECO on release 1.0's final
top (``flow/hpe_top/eco1.tcl``, ``eco1_route.tcl`` and ``eco1_db.tcl``,
with ``eco.mk`` and ``eco/``), and ``make signoff`` signs it off as
``signoff/hpe_top_eco1.toml``. They left the build at commit 4955238,
where the change was taken into ``rtl/`` and ``tb/`` for release 1.2, and
``make release RELEASE=bd634a1`` runs them again.

The logic was mapped by hand onto the released netlist at three cuts,
after reading the cones of the registers that change. The bridge's NAND4
``_18113_``, which gives ``refuse | results_region``, takes
``~(results_region | unmapped)`` at its last input, built from the
address behind the input buffers in eleven spare gates. The register
file's inverter ``_18297_`` is rewired to give ``~idsel`` from the word-0
decode ``_00899_``, and three spare NANDs take it into bits 0 and 1 of
the read data. In the TAP, the NAND and the inverter that loaded
``data_shift[28]`` and ``[29]`` on capture swap bits, which needs no
spare. The cells and pins used are listed below.

======================  ==========================================================
Item                    ECO 1
======================  ==========================================================
spare cells used        14, 8 NAND and 6 NOR, in 9 groups: 22, 23, 24, 41, 42 and 116
                        for the decode, 121, 123 and 186 for the ID
existing pins rewired   8: ``_18113_/D``, ``_18297_/A``, ``_18301_/C1``, the D pins
                        of ``u_regs.reg_read_data[0]`` and ``u_tap.data_shift[28]``
                        and ``[29]``, ``_34319_/A``, ``_32986_/A``
nets routed whole       31, the new ones and those that lost a pin (all on Metal3
                        and below in release 1.0)
nets branched           11, ten address nets behind the input buffers and
                        ``_00899_``, whose released wiring reaches Metal5 and stays
new wiring              3,828 um, 1,251 on Metal2 and 2,577 on Metal3, 277 vias
masks changed           Via1, Metal2, Via2 and Metal3, with their fill; no base layer
                        (``make check-eco1-gds``)
cells added, removed,   0, 0, 0, 0 (sign-off's goals)
moved, resized
======================  ==========================================================

The timing of the paths through the changed pins, at the slow corner in
``func`` from the router's extraction (``make eco1-timing``), is listed
below. Every mode's worst slack is unchanged at both corners.

=====================================================  =================  =================
Path                                                   Release 1.0        ECO 1
=====================================================  =================  =================
``apb_paddr`` to ``u_apb.held_write_data``             +7.676 ns          +6.206 ns
``u_apb.held_address`` to ``u_regs.reg_read_data[1]``  +2.031 ns          +0.787 ns
``u_apb.held_address`` to ``u_regs.reg_read_data[0]``  +2.643 ns          +1.549 ns
``u_tap.state`` to ``u_tap.data_shift[29]``            +47.045 ns         +47.008 ns
worst setup, slow and fast                             +0.663, +2.036 ns  +0.663, +2.036 ns
worst hold, slow and fast                              +0.172, +0.057 ns  +0.172, +0.057 ns
=====================================================  =================  =================

The paths to the read data are bounded by the 8.47 ns maximum delay of
the crossing from ``apb_pclk`` to ``clk``.

The whole run of ``make signoff`` at commit d006d0f rebuilt release 1.0
and the ECO from a clean checkout and gave ``SIGNOFF PASS`` at
``hpe_top_eco1`` (31 checks), with setup +0.236 ns and hold +0.042 ns,
the frozen check unchanged on every held item, and no cell added,
removed, moved or resized (run record *ECO 1, metal only*). Running the
procedure showed three points that section 7.2 now states: the router
moves neighbouring nets, so the touched nets are routed with all else
held; a net that reaches Metal5 and gains a pin must keep its wiring and
get a branch; and a port's net must not feed a spare directly. After the
ECO, 9 of the 203 groups hold used cells; every flip-flop lies within
74.4 um of a group with an unused cell, and 38 near the bridge lie
farther than 80 um from a group with an unused gate.

8 Open items
============

The whole run of release 1.2 is ``make signoff`` at commit 90c83bb,
from a clean clone, on the databases of the run at 2a960f1. The items
of ``signoff/pending`` are listed below, with their figures from the
final databases of that run.

=========================  ==============================================================
Item                       State
=========================  ==============================================================
release mutation draw      A release counts the design's own bench alone, which catches
                           24 of the partition's 30 mutants over all modules, against
                           26, so ``signoff run --release`` fails at the partition.
                           In a sign-off run, with the partition's cell-pin bench among
                           its benches, the check catches 29; the five that only that
                           bench catches change a gate's or a read
                           enable's cycles, or a stored pair that is rewritten before
                           it is read, and no output of the block shows them (run
                           record *Surviving mutants*, sections 7.8 to 7.10).
idle buffers               Buffers on paths with 2 ns of setup slack or more: 160 in
                           the partition against 150 (99 at the top against 300), each
                           kept for a limit that the layout's idle-buffer report names.
surviving mutants          The partition's draws leave two lost resets of valids, which
                           the unit benches absorbed. The top's survivors are answered,
                           where they can be, by a unit bench or the gate check, and
                           stay survivors of its mutation check.
Liberty revisions          The layout flow times with the kit's standard-cell Liberty
                           (revision 0.1.4), the sign-off with the flow platform's
                           (0.1.3), whose buffers give slower edges at large loads. The
                           top's repeater chains and its ECO stage's capacitance factor
                           cover the nets that the sign-off showed.
=========================  ==============================================================

The hand-off itself leaves these points open:

* No abstract or timing model of ``hpe_top`` as a whole is part of the
  hand-off. The chip places the block from ``outline_hpe_top.txt`` and the
  GDS, and times it from its netlist.
* The SDC read the sign-off's helper ``/opt/signoff/sdc.tcl``, which is not
  copied with them.
* The partition's views are written in ``func``, so ``scan_en`` and
  ``test_mode`` have no arcs. ``shift`` holds both high, and every other
  pin of the views is timed in every mode.
