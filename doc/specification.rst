==========================================
Thaw-HPE holographic phase extractor
==========================================

Block specification
-------------------

1 Design
========

Thaw-HPE is the digital core of a 16-channel beam-combining sensor. It
measures the piston and tilt of every sub-aperture of a 4x4 tiled fiber-laser
array from one off-axis interferogram per frame and hands the results to the
control loop over AXI4-Stream and APB. It is built in IHP SG13G2 at 118 MHz
with 18 SRAM macros and sustains one frame per 9,216 cycles (12.8 kHz). The
final databases hold 140,025 placed cells, 28,157 in each partition and
27,397 in the top's own logic (section 9.1).

A camera frame is 128x128 pixels of 12 bits, delivered as two pixels per
``clk`` cycle. The top cuts it into sixteen 32x32 windows. Window column ``c``
(pixels 32c to 32c+31 of every line) goes to partition ``u_part<c>``, so each
partition handles four windows a frame, one per window row. The channel
number is ``ch = 4*row + c``.

Each partition transforms its window with a 2-D 32-point FFT, finds the
magnitude peak of the spectrum inside a programmed region, crops the 8x8 bins
around the peak and transforms them back into the recovered field. The top
weights and sums each field into one complex value whose phase is the
channel's piston, and takes the tilt from the peak position against the
channel's nominal carrier, refined by a centroid over the 3x3 magnitudes
around the peak. Results are written to a dual-port SRAM, from which they are
read over APB and streamed out as one 64-word packet per frame.

1.1 Levels and names
--------------------

The design has two levels. The partition is hardened once and placed four
times. The names below are used unchanged in the RTL, the constraints and the
sign-off configuration.

===================  =====================================  ===========================================
Item                 Name                                   Notes
===================  =====================================  ===========================================
Top level            ``hpe_top``                            instances ``u_part0`` to ``u_part3``
Partition            ``hpe_part``                           one window column each
Core clock           ``clk``                                118 MHz (8.47 ns)
Register bus clock   ``apb_pclk``                           50 MHz (20 ns), asynchronous to ``clk``
JTAG clock           ``jtag_tck``                           20 MHz (50 ns), asynchronous
Resets               ``rst_n``, ``apb_presetn``,            active low, asserted asynchronously,
                     ``jtag_trst_n``                        released synchronously in their own domain
Modes                ``func``, ``mbist``, ``shift``         section 6.1
Sizing parameter     ``TWIDDLE_WIDTH``                      14, accepted 12 to 16 (section 2.2)
TAP identification   ``IDCODE``                             parameter of ``hpe_top``, default 32'h2485_0001
===================  =====================================  ===========================================

1.2 Units
---------

The partition contains the following units, in the order of the data flow.

==================  ==========================================================================
Unit                Function
==================  ==========================================================================
``line_buffer``     two 32-pixel lines, each filled by 16 pairs and read one pixel a cycle
``fft32``           32-point radix-2 single-path delay-feedback FFT, one point a cycle
``bank_ctrl``       bank addressing, write queues, bank output registers and the 4-way select
``sideband``        magnitude, peak search, centroid sums, crop and field stream
``ifft8``           8-point inverse transform, used for both passes of the 8x8 crop
``part_ctrl``       window sequencing, settings per window and the FFT block arbiter
``mbist_engine``    March C- over the four banks
``u_bank0..3``      RM_IHPSG13_1P_512x32_c2_bm_bist, two ping-pong pairs of two banks
==================  ==========================================================================

The top contains the following units besides the four partitions.

==================  ==========================================================================
Unit                Function
==================  ==========================================================================
``pixel_capture``   input flip-flops with no logic ahead, framing checks and padding
``window_router``   two register stages that broadcast pairs and settings to the partitions
``field_combine``   field grants and one complex multiply-accumulate lane
``u_weights``       RM_IHPSG13_1P_512x32_c2_bm_bist, combine weights
``phase_cordic``    folded vectoring CORDIC for piston and magnitude, one iteration a cycle
``tilt_unit``       peak offset and centroid quotient by a sequential divider
``result_store``    four frame slots in ``u_results`` and their counts
``u_results``       RM_IHPSG13_2P_256x32_c2_bm_bist, port A on ``clk``, port B on ``apb_pclk``
``axis_streamer``   one 64-word packet per completed slot
``apb_bridge``      APB slave and the crossing to ``clk``
``reg_file``        control, status, counters and settings on ``clk``
``jtag_tap``        IEEE 1149.1 TAP with BIST control and status
``bist_sequencer``  BIST start, traffic hand-over and status
==================  ==========================================================================

SRAMs, clock gates (sg13g2_slgcp_1) and synchronizers are used only through
wrappers. The ports and registers are specified in *Thaw-HPE ports and
registers*.

2 Function and numerics
=======================

Every operation of this section is bit-exact. The reference model implements
it for every ``TWIDDLE_WIDTH`` in range, and the RTL must match the model
word for word. Two helpers are used throughout, with ``T`` standing for
``TWIDDLE_WIDTH``::

    rnd(x, n) = (x + 2^(n-1)) >>> n        arithmetic shift, n >= 1
    sat16(x)  = min(max(x, -32768), 32767)

Complex values are pairs (re, im) of two's complement numbers.

2.1 Number formats
------------------

The formats along the data path are listed below.

======================  ==========================  =========================================
Quantity                Format                      Where it is held
======================  ==========================  =========================================
Pixel                   12-bit unsigned             camera pair, line buffer
Transform sample        16-bit signed re and im     bank word ``{im[15:0], re[15:0]}``
Twiddle                 ``T``-bit signed            ``twiddle_rom``
Squared magnitude m     32-bit unsigned             peak search, result word 3
Centroid sums           den 21-bit unsigned,        field stream beats 66 to 68
                        numx, numy 20-bit signed
Field sample            16-bit signed re and im     field stream beats 0 to 63
Weight                  16-bit signed               ``u_weights``, two weights a word
Weighted sum S          38-bit signed re and im     ``field_combine``
CORDIC x, y             24-bit signed, wrapping     ``phase_cordic``
Piston                  16-bit binary angle         65536 = 2 pi, -32768..32767 = -pi..pi
Magnitude               16-bit unsigned             clamped at 65535
Tilt                    16-bit signed               1/256 bin per LSB
======================  ==========================  =========================================

2.2 Twiddle table
-----------------

``TWIDDLE_WIDTH`` is 14. Any value from 12 to 16 is accepted and changes only
the size and the rounding of the transforms, never the throughput. With
``C = 2^(T-1) - 1`` the table holds, for ``k = 0..31``::

    tw_re[k] = floor( cos(2 pi k / 32) * C + 0.5)
    tw_im[k] = floor(-sin(2 pi k / 32) * C + 0.5)

The values are computed in double precision. They are the forward twiddles
``W32^k = exp(-2 pi i k / 32)``. At ``T = 14``, ``C`` is 8191 and
``tw_re[4]`` is 5792. The ROM in ``fft32`` holds ``k = 0..15``, the only
indices the stages use, and must equal the model's printed table.
Synthesis of ``fft32`` and ``ifft8`` together gives 15,189 cells at 12 bits,
15,102 at 14 and 17,156 at 16, so 14 is both the smallest and the nearest to
the planned size (section 9.1).

2.3 Forward transform
---------------------

``fft32`` is a radix-2 decimation-in-frequency transform of 32 points, fed in
natural order, one point a cycle. It has five stages ``s = 0..4`` with span
``h = 16 >> s``. A stage takes each group of ``2h`` consecutive values in its
own input order, with ``a[j] = in[j]`` and ``b[j] = in[j+h]`` for ``j < h``,
and outputs the ``h`` sums followed by the ``h`` differences. With
``d = a - b`` (17-bit components) and twiddle index ``k = j << s``::

    sum[j]  = ( rnd(a.re + b.re, 1), rnd(a.im + b.im, 1) )
    diff[j] = ( rnd(d.re, 1), rnd(d.im, 1) )                         k = 0
              ( rnd(d.im, 1), rnd(-d.re, 1) )                        k = 8
              ( rnd(d.re*tw_re[k] - d.im*tw_im[k], T),
                rnd(d.re*tw_im[k] + d.im*tw_re[k], T) )              otherwise

Every difference, trivial or multiplied, passes through ``sat16``. A trivial
difference can exceed 16 bits by one LSB (``rnd(32767 - (-32768), 1)`` is
32768), so the saturation acts only when an input's magnitude is above 32767,
which the pixel input never reaches. Every stage halves its output, so a
transform scales by 1/32 and a 2-D transform by 1/1024, which keeps every bin
of a full-scale window inside 16 bits. The output leaves in bit-reversed
order, position ``p`` holding bin ``bitrev5(p)``.

Stages 0 and 1 use a general complex multiplier of three real products
(17 by ``T+1`` bits, three pipeline stages). Stage 2 needs only
``k = 0, 4, 8, 12`` and uses a constant multiplier by ``c8 = tw_re[4]``.
Stages 3 and 4 need only ``k = 0`` and ``k = 8`` and round without a
multiplier. The transform latency is 48 cycles from the first input to the
first output for every ``TWIDDLE_WIDTH``.

2.4 Window spectrum
-------------------

The row pass transforms each window row ``r`` with input
``x[n] = (pixel[n] << 3, 0)``, where ``n`` is the pixel column inside the
window, giving ``R[r][u]``. The column pass transforms, for each horizontal
bin ``u``, the 32 values ``R[0..31][u]`` in natural row order, giving the
spectrum ``X[v][u]``. Here ``u`` is the horizontal bin and ``v`` the vertical
bin, both 0 to 31.

2.5 Peak search
---------------

The squared magnitude is ``m(u, v) = X.re^2 + X.im^2``, 32 bits unsigned. The
region register gives ``u_min``, ``u_max``, ``v_min`` and ``v_max``, and a bin
is in the region when ``u_min <= u <= u_max`` and ``v_min <= v <= v_max``.
The region does not wrap. The peak ``(u_p, v_p)`` is the bin of the region
with the largest ``m``. Ties go to the bin with the smallest ``32*v + u``.
The peak is searched on the column pass output as it leaves the transform.

2.6 Centroid sums
-----------------

With ``q(u, v) = m(u, v) >> 14``, three sums are formed over the 3x3 bins
``(u_p + du, v_p + dv)`` for ``du, dv`` in {-1, 0, 1}, indices modulo 32::

    den  = sum q            unsigned, below 2^21
    numx = sum du * q       signed, magnitude below 2^19
    numy = sum dv * q

2.7 Crop and phase reference
----------------------------

The crop is the 8x8 block of bins ``u = (u_p - 4 + a) mod 32`` and
``v = (v_p - 4 + b) mod 32`` for ``a, b = 0..7``. A crop centred on the
detected peak would demodulate the field by the peak bin, and the piston
would jump by about 160 degrees whenever the peak moved by one bin. Each bin
is therefore placed at the inverse transform input

::

    (a', b') = ((u - cu) mod 8, (v - cv) mod 8)

where ``(cu, cv)`` is the channel's nominal carrier from the committed
settings. Every field is then demodulated by its nominal carrier, whatever
bin the peak falls on. Field sample ``(x, y)`` lies at window pixel
``(4x, 4y)``. The piston reference point is the centre of this grid, window
pixel (14, 14). With weights symmetric about that point, the piston is the
fringe phase there, relative to the nominal carrier.

2.8 Inverse transform
---------------------

``ifft8`` is the 8-point inverse of the same structure, three stages of span
4, 2 and 1. With ``c8 = tw_re[4]`` from the table of section 2.2, stages 0
and 1 (``k = j << s``, 0 to 3) compute::

    sum[j]  = a + b                                               no scaling
    diff[j] = d                                                   k = 0
              ( rnd(d.re*c8 - d.im*c8, T-1), rnd(d.re*c8 + d.im*c8, T-1) )    k = 1
              ( -d.im, d.re )                                     k = 2
              ( rnd(-d.re*c8 - d.im*c8, T-1), rnd(d.re*c8 - d.im*c8, T-1) )   k = 3

Stage 0 holds its outputs in 17 bits and stage 1 in 18 bits, and both wrap.
Pass-1 inputs are spectrum bins of magnitude at most 32,760 and always fit.
A wrap needs pass-2 inputs near full scale, where a rotated difference
reaches about 92,700, and no realistic crop gets there. Stage 2 computes
``(rnd(a.re + b.re, 1), rnd(a.im + b.im, 1))`` and
``(rnd(d.re, 1), rnd(d.im, 1))``, both through ``sat16``. A pass has a gain
of 4 and leaves in bit-reversed order, position ``p`` holding index
``bitrev3(p)``.

The field takes two passes. Pass 1 transforms, for each crop row ``b``, the
inputs ``g[b][a']`` in natural order into ``h1[b][x]``. Pass 2 transforms,
for each ``x``, the values ``h1[0..7][x]`` into ``f[x][y]``. The field stream
carries sample ``s = 0..63`` as ``f[x][y]`` with ``x = s >> 3`` and
``y = bitrev3(s & 7)``, which is the order in which pass 2 leaves. The
transform latency is 15 cycles from the first input to the first output.

2.9 Combine
-----------

Each channel's 64 field samples are weighted and summed exactly::

    S   = sum over s of w[s] * f[s]          complex, 38-bit components
    xin = S.re >>> 16
    yin = S.im >>> 16

The weight of sample ``s`` of channel ``ch = 4*row + c`` is in word
``64*(2*row + (c >> 1)) + s`` of ``u_weights``, bits [15:0] for even ``c``
and bits [31:16] for odd ``c``. The combine has one multiply-accumulate
lane, which takes the four partitions of a row one stream at a time
(section 4.4). It reads the word of sample ``s`` as that sample arrives and
uses the half selected by ``c[0]``, so the two channels that share a word
read it in streams of their own.

2.10 CORDIC
-----------

``phase_cordic`` is a vectoring CORDIC of 14 iterations on 24-bit x and y
that wrap (they cannot overflow) and a 16-bit angle z that wraps modulo
2^16. The input is first rotated into the right half plane::

    xin >= 0             (x, y, z) = (xin, yin, 0)
    xin < 0, yin >= 0    (x, y, z) = (yin, -xin, 16384)
    xin < 0, yin < 0     (x, y, z) = (-yin, xin, -16384)

Iteration ``i = 0..13`` then applies, with
``A[i] = floor(atan(2^-i) * 32768 / pi + 0.5)``::

    y >= 0 :  x' = x + (y >>> i),  y' = y - (x >>> i),  z' = z + A[i]
    y <  0 :  x' = x - (y >>> i),  y' = y + (x >>> i),  z' = z - A[i]

The piston is the final z and the magnitude is ``min(x >> 5, 65535)``, which
includes the CORDIC gain of about 1.647. A zero input (``xin = yin = 0``)
gives piston 0 and magnitude 0, because the iterations would otherwise
return the sum of the angles.

The unit is folded onto one register set (x, y, z and the zero flag). The
pre-rotation is loaded at the edge that takes ``in_valid``, each of the next
14 edges applies one iteration, with the shifts and ``A[i]`` selected by the
iteration count, and the output register is loaded at the edge after that.
``out_valid`` is therefore high for one cycle, 16 cycles after ``in_valid``,
and the outputs hold until the next result. A vector may be offered only
while the unit is idle, which is from the cycle of ``out_valid`` on, and an
assertion in the RTL checks it. One iteration a cycle was chosen over two
because a trial synthesis of two iterations a cycle took 2,053 cells, 72%
more than one (section 9.1), while both met 8.47 ns at slow. The longer
record time that results is derived in section 4.7.

2.11 Tilt
---------

The tilt is the peak's offset from the nominal carrier in 1/256 bin::

    du     = ((u_p - cu + 16) mod 32) - 16        -16..15, likewise dv
    fx     = 0 if den = 0, else sign(numx) * floor(|numx| * 256 / den)
    tilt_x = du * 256 + fx                        likewise tilt_y with dv, numy

The quotient is formed by a restoring divider, one bit a cycle, and
``|fx| <= 256``.

2.12 Dark windows and empty regions
-----------------------------------

A window is dark when the peak's ``m`` is 0, which sets the dark flag of its
record. A dark window still gives defined outputs. Its peak is
``(u_min, v_min)``, the crop is taken there, and ``den``, ``numx`` and
``numy`` are summed over the 3x3 bins around it as for any window (section
2.6). Those bins may lie outside the region. With the reset region they
include the DC bin, so a flat bright window reports ``den`` from it. When
``m`` is below 2^14 in all nine bins, ``den`` is 0 and the tilt is exactly
``du * 256`` and ``dv * 256``. The field is computed as usual, and a dark
window is not forced to zero. Only an all-zero window gives piston 0 and
magnitude 0, since a flat window's crop may still reach the DC bin. An empty region
(``u_min > u_max`` or ``v_min > v_max``) makes every window dark, reports
``m = 0`` and still takes the crop and centroid around ``(u_min, v_min)``.

2.13 Results
------------

Each channel gives one record of four words: piston and magnitude, tilt x and
tilt y, peak position with flags, frame number and channel, and the peak's
``m``. A frame's 16 records fill one 64-word slot, record ``ch`` at words
``4*ch`` to ``4*ch+3``. The word layout and the flags are given in *Thaw-HPE
ports and registers*, section 5.

3 Camera timing and error handling
==================================

3.1 Normal frames
-----------------

``pix_frame`` and ``pix_line`` are levels, high through the frame and through
the pairs of a line, and ``pix_valid`` qualifies each pair. A pair is taken
when the captured ``pix_valid``, ``pix_line`` and ``pix_frame`` are all high.
A frame start is the first cycle of ``pix_frame`` high after it was low, and a
line start is a rising edge of ``pix_line``. ``pix_line`` may rise in the same
cycle as ``pix_frame``, and that line is line 0. A frame has 128 lines of 64
pairs, and a line start must come at least 72 cycles after the previous one
(64 pairs and at least 8 idle cycles). The previous line may be the last line
of the previous accepted frame. ``pix_valid`` may drop inside a line, which
only stretches the line. A frame thus takes at least 128 x 72 = 9,216 cycles,
which is the block's throughput, and frames may follow each other with no
further gap. There is no backpressure on the camera.

3.2 Acceptance and refusal
--------------------------

A frame start is accepted when ``CTRL.enable`` is 1, no BIST is requested or
running, and the framer is idle, neither inside a frame nor padding one.
A frame start held at the end of the padding is judged when the padding
ends (section 3.3). Otherwise the frame is refused. A refused frame is counted in
``FRAMES_REFUSED``, sets ``STATUS.refused`` and is ignored until
``pix_frame`` falls. The frame number is a 12-bit count of accepted frames,
0 for the first frame accepted after ``rst_n``. After ``rst_n`` is released,
the framer waits for ``pix_frame`` low, so a frame already running is ignored
whole and is neither counted nor refused.

3.3 Framing errors and padding
------------------------------

Every accepted frame gives exactly 16 records, and the partitions always see
the legal timing of section 3.1. The errors below are detected inside an
accepted frame. Each of them sets ``STATUS.frame_error`` and increments
``FRAME_ERRORS`` once per frame.

======  ========================================================  ========================
Case    Condition                                                 First affected line
======  ========================================================  ========================
a       ``pix_line`` falls before the 64th pair of line L         L, from the missing pair
b       a 65th pair in line L                                     L
c       a line start less than 72 cycles after the start of       the early line, L+1
        line L
d       ``pix_frame`` falls before 128 lines                      the first missing pair
                                                                  or line
e       a line start after 128 lines while ``pix_frame`` is high  none
======  ========================================================  ========================

In cases a to d the framer stops taking camera data for the frame. The rest
of a line that was cut short is filled with zero pairs, and every later line
up to line 127 is generated as a zero line of 64 pairs at one pair a cycle.
Each generated line starts 72 cycles after the previous line start, or later
when the fill of a cut line is still running then. In cases a to c the
generated lines follow the error at once at this pace, while the camera's
frame may still be running. Only in case d does the first generated line
start no earlier than the fall of ``pix_frame``. In case b the extra pair is
dropped and line L keeps its 64 pairs. In case c the early line is not
forwarded, and line L, which is complete, is kept. The window row that
contains the first affected line and every later window row are marked bad
(flag ``bad``). The frame then ends, and the framer waits for ``pix_frame``
low before it can accept a new frame start.

The padding ends 72 cycles after the last generated line start, when a
line start is legal again for the partitions. While the framer pads, every
frame start is refused and counted. A frame start that comes after the last
generated pair, in the last 8 cycles of the padding, is held until the
padding ends and is then accepted, or refused if its line 0 starts before
then. A frame whose line 0 keeps 72 cycles from the camera's line 127 is
refused only where the generated lines run later than the camera's, as
after an early line, and is never taken as an early line. A padded frame
therefore runs through the pipeline at the legal pace of section 3.1,
and the pair that its last windows hold is released before the next accepted
frame can write into it. Without this rule a frame that ends after line 100
and is followed at once by a legal frame would let the old column pass write
bins over the new frame's rows.

Case e sets ``STATUS.extra_line``, and its records are complete and are not
flagged.

3.4 Settings per frame
----------------------

The region and the 16 carriers are written into shadow registers. Writing 1
to ``CTRL.commit`` sets a pending bit. At the next accepted frame start the
shadow set is copied into the committed set, ``SETTINGS_INDEX`` toggles and
the pending bit clears. Each window row uses the committed set in force at
its frame's start, and its records carry that set's index in flag bit 3. A
commit request that arrives in the same ``clk`` cycle as a frame acceptance
takes effect at the following accepted frame. At ``rst_n`` the committed
set takes the shadow registers' reset values and ``SETTINGS_INDEX`` is 0.

The weights cannot be double-buffered. Software sets ``CTRL.weight_update``
while it rewrites them and clears it afterwards, and every record whose
accumulation saw the bit set in any cycle carries the ``weight_update`` flag.
Hardware sets the bit at ``rst_n`` and at every BIST start, because the
weights are then undefined or overwritten by the March. Only software clears
it.

3.5 Window routing
------------------

``window_router`` sends pair ``p`` of a line (0 to 63) to partition
``c = p >> 4`` through two register stages, with ``win_sol`` on pair ``16c``
and ``win_sow`` on line 0 of each window row (lines 0, 32, 64 and 96). It
drives ``cfg_region`` and ``cfg_carrier`` (the carrier of channel
``4*row + c``) stable from before ``win_sow`` until the next ``win_sow``.
Each partition latches the set at ``win_sow`` and keeps it with the window.

Because ``win_sol`` marks pair ``16c``, a ``pix_valid`` gap before that pair
in one line and none in the next brings two ``win_sol`` of a partition up to
8 cycles closer than the 72 cycles that the partition is given. Whether the
partition tolerates this has not been shown yet, and the testbench drives
the same gaps in every line.

4 Partition schedule and latency
================================

A partition receives one window line every 72 cycles or more, as 16 pairs.
Its transform serves the row pass of window k and the column pass of window
k-1 in the same window interval of 32 lines, at least 2,304 cycles. Per
interval it runs 32 row blocks and 32 column blocks, 2,048 cycles or 89% of
the interval. Figures marked as cycle model results come from the cycle model
of the partition schedule, run with 72-cycle lines and six frames back to
back, which mirrors the RTL's arbiter, launch delays and queues.

4.1 Line buffer and block arbiter
---------------------------------

``line_buffer`` holds two lines. A line is ready for its row block in the
cycle after its 16th pair is written, and is read out one pixel a cycle. The
arbiter in ``part_ctrl`` grants whole 32-point blocks, decided ahead of the
bank read latency. A granted block, row or column, reaches the transform
five cycles after the grant register, and the line buffer delays its launch
by three cycles to match the bank reads. In a free slot a ready row always
wins, and every other free slot goes to a pending column block, so the
transform never idles while column work is pending. A row block thus waits
for at most one column block (24 cycles at most, cycle model). The column pass takes the remaining
slots, about 40 of every 72 cycles, and needs 1,847 cycles beside the next
window's rows and 1,079 cycles alone (cycle model).

The transform cannot stall inside a block. Its clock gate is enabled by the
input valid or by a busy flag, which is high from the cycle after the first
input until the last output of the last block has left.

4.2 Bank mapping inside a pair
------------------------------

Even windows use pair A (``u_bank0`` and ``u_bank1``) and odd windows pair B
(``u_bank2`` and ``u_bank3``). The first window after ``rst_n`` uses pair A.
Bin ``(v, u)`` of a window is held in bank ``v[0] xor v[4]`` of its pair, at word ``{v[4:1], u}``, as
``{im[15:0], re[15:0]}``. The row pass writes each row's bins into its own
pair in bit-reversed order. The column pass reads column ``u`` for
``v = 0..31`` in natural order and writes the bins back in place, in
bit-reversed order of ``v``. The ``v[0] xor v[4]`` split gives each bank 16
of the 32 reads and 16 of the 32 writes of a column block, alternating
between the banks except at the middle of the block, both for the reads in
natural order and for the writes in bit-reversed order. The read of one bank
and the write of the other can then share a cycle, and the write queues
absorb the rest. The sideband
then reads the crop from the same pair.

4.3 Write queues
----------------

During the column pass a pair takes one read and one write a cycle. Every
transform result enters a write queue of its bank, which drains one entry in
each cycle in which that bank is not read. Each bank has a queue of depth 2.
The cycle model shows a largest occupancy of 2 with back-to-back frames at
72-cycle lines, and a bound of 2 over every phase of the results against the
reads (modulo 32) and every pattern of eight block slots. Line periods of 72
to 91 cycles and transform latencies of 46 to 49 cycles also give 2, and a
depth of 1 fails both the model and the RTL assertion. The bound assumes
that column blocks lie on a 32-cycle grid, which the arbiter guarantees
while a column pass runs. An overflow is asserted in the RTL. The
column pass of a window starts only when its pair's queues are empty after
the last row, and ``column_done`` is given only when they are empty after
the last column, so the crop never reads a stale bin.

4.4 Sideband and field stream
-----------------------------

The sideband squares each bin of the column pass output as it leaves the
transform (one register stage for the sum of squares) and compares ``m``
against the best so far, so the peak is known at ``column_done``.
``part_ctrl`` keeps one copy of the settings per pair, latched at
``win_sow``, and the sideband takes its crop copy at the last column grant
of the window.

After ``column_done`` the sideband has exclusive use of the pair, with a
bank read latency of four cycles. It latches the peak, reads the 64 crop
bins for pass 1 and forms the centroid sums from the 3x3 bins inside the
crop during these reads. Pass-1 results are written to the columns eight to
fifteen bins past the crop origin, and pass-2 results to the columns sixteen
to twenty-three bins past it, clear of the crop. Each write goes to the bank
that the next cycle's read leaves free, and a reader finds a result from
the measured distance between read and write, which is asserted to stay
below 63 cycles. Each pass takes 64 reads and a drain of about 21 cycles
(four for the bank read, 15 for ``ifft8``), so ``fld_request`` rises 172
cycles after ``column_done``.

On ``fld_grant`` the sideband reads the field samples from the bank again
and sends the 69 beats at a fixed delay after the grant (*Thaw-HPE ports and
registers*, section 3), with the five record beats from registers.
``fld_request`` stays high until beat 0 is sent, so the top must not take it
as a new request in the three cycles after its grant. The pair is released
(``sideband_done``) at beat 63, once the last bank read has returned. With
an immediate grant the last beat leaves 246 cycles after ``column_done``
(partition testbench).

The top's combine lane serves one partition at a time. When the lane is
free and the row's tag has arrived from the router, it grants the
lowest-numbered partition that requests and has not yet been served in the
current window row. Every partition is served once a row, and the next row
begins when all four streams of the row have ended. Successive grants are at
least 74 cycles apart (beat 0 four cycles after the grant, 68 more beats,
and the next grant two cycles after the stream end). The lane period is
taken as 76 cycles, which covers this spacing and the request register.

A partition waits for at most three streams of the others. The bound is
reached when all four partitions request in one cycle, so that ``u_part3``
is granted last, and it is 228 cycles (three lane periods). The combine's
unit testbench checks both the order and the bound with four requests in
one cycle in each of 40 rows (run ``+same_cycle`` of
``make unit-benches UNIT_BENCHES=field_combine``). It measures a longest
wait of 228 cycles from request to grant at the partition's pin, and it
fails on a copy of ``field_combine`` whose grant order is reversed.

4.5 Pair deadline
-----------------

A window's pair is written again by the row pass of the window two
intervals later. The column pass, sideband and field stream of window k must
therefore end before the first row write of window k+2, about 2,350 cycles
after window k+1's interval starts. The one lane makes the margin fall with
the partition number, because a higher-numbered partition that is ready
later also loses every tie.

The minimum margins are listed below. They come from the cycle model with
the sideband time of 246 cycles and the lane period of section 4.4
(``python3 model/cycle_model.py --sideband 246 --combine 76`` at commit
86b1539, 72-cycle lines, six frames back to back). The model holds the
pair until the last beat, a few cycles longer than the RTL. The budget is
the longest sideband time that still meets the deadline, from the same
run.

=============  ============  ==============  ================  ================
Partition      Pixel offset  Longest wait    Minimum margin    Sideband budget
=============  ============  ==============  ================  ================
``u_part0``    0             0 cycles        232 cycles        477 cycles
``u_part1``    16            60 cycles       172 cycles        417 cycles
``u_part2``    32            120 cycles      112 cycles        357 cycles
``u_part3``    48            180 cycles      52 cycles         297 cycles
=============  ============  ==============  ================  ================

The first sideband time that misses the deadline is 298 cycles, at
``u_part3`` (``--sideband 298 --combine 76`` ends in ``CYCLE MODEL
FAIL``). At 297 cycles ``u_part3`` keeps a margin of 1 cycle.

4.6 Result store and stream
---------------------------

``u_results`` holds four frame slots of 64 words, slot ``s`` at words
``64*s`` to ``64*s+63``. At an accepted frame start the writer takes slot
``TAKEN mod 4`` if one is free (``TAKEN - SENT < 4``). A frame that finds no
free slot is processed but its records are discarded, counted in
``FRAMES_DROPPED`` and marked by ``STATUS.dropped``, so the combine never
stalls. Records are written in the order the combine finishes them, and
``COMPLETED`` increments when all 64 words are written. The streamer sends one
packet per completed slot, in slot order, and ``SENT`` increments when word
63 is accepted. On port A the writer has priority and the streamer's
prefetch reads use the free cycles. The counts cross to ``apb_pclk`` as 3-bit
Gray counts through two-flop synchronizers.

4.7 Latency and throughput
--------------------------

The latency is counted from a frame's last pixel at the camera to its last
result word on the stream, with ``axis_tready`` high. The last window's
column pass shares the transform with the next frame's row pass. The table
gives the derivation at the worst arrival against the limit of 2,800
cycles, with the longest lane wait, and leaves 284 cycles.

=====================================================  ======  =======  ====================
Step                                                   Cycles  Ends at  Basis
=====================================================  ======  =======  ====================
capture, routing, last row block, column pass beside   1,958   1,958    cycle model
the next frame's rows, queue drain
crop and two inverse passes, to ``fld_request``        172     2,130    partition testbench
wait of ``u_part3`` for the lane                       228     2,358    bound of section 4.4
field stream, combine, CORDIC, tilt, record write      91      2,449    derived below
prefetch and 64-word packet after the last record      67      2,516    top testbench
=====================================================  ======  =======  ====================

A record is complete when both the CORDIC and the tilt divider have given
their results. Counted from ``rec_start``, ``tilt_done`` comes in the 11th
cycle and ``out_valid`` of the CORDIC in the 16th. ``rec_done`` follows in
the next cycle, and ``field_combine`` raises the next ``rec_start`` two
cycles later, so a record takes 19 cycles. In release 1.1 the divider was
the later of the two and a record took 14 cycles. Each stream end leaves
one record, whose last word is written in the 18th cycle after it. The
table row counts the 72 cycles from the grant to the stream end, those 18
cycles and the cycle of the write. The next stream reaches beat 64, where
it overwrites the record's peak fields, at least 70 cycles after the
stream end, so a record is always done by then, as ``field_combine``
asserts, with at least 50 cycles to spare. The grants do not wait for
records, so the record time does not enter the pair deadline of section
4.5.

The workload run of the top testbench, in the sign-off's bench check at
commit 1522dbd, measures 2,468 cycles from a frame's last pixel to its last
result word, 332 cycles (12%) under the limit and 48 cycles under the sum
in the table. In the workload the partitions request 16 cycles apart, so
``u_part3`` waits less than the bound. The same run measures a mean
interval of 9,216 cycles between packets, which is the required
throughput.

5 Clocks and resets
===================

5.1 Clocks
----------

The clocks are listed below. Every clock has 250 ps of setup and 50 ps of
hold uncertainty and 5% OCV. Setup is closed at the slow corner (1.08 V,
125 C), and hold at the slow and the fast corners.

============  ===========  ===========  ===========  ==============================
Clock         ``func``     ``mbist``    ``shift``    Source
============  ===========  ===========  ===========  ==============================
``clk``       8.47 ns      8.47 ns      40 ns        port ``clk``
``apb_pclk``  20 ns        20 ns        40 ns        port ``apb_pclk``
``jtag_tck``  50 ns        50 ns        50 ns        port ``jtag_tck``
============  ===========  ===========  ===========  ==============================

Port B of ``u_results`` (``B_CLK`` and ``B_BIST_CLK``, one net) is driven by
a glitch-free clock multiplexer, ``u_portb_clock``, with ``apb_pclk``
selected in ``func`` and ``clk`` in ``mbist``. It is switched only after port
B has been blocked, and the ``mbist`` constraints hold its select by case
analysis. ``A_CLK`` and ``A_BIST_CLK`` are one net on every macro. Every
macro has its delay selects (``A_DLY``, ``B_DLY``) tied to 1 and its bit
masks, functional and BIST, all ones.

5.2 Clock gating
----------------

Every register group that idles is gated through ``clock_gate``: the line
buffer, ``fft32``, the sideband, ``ifft8``, ``field_combine``,
``phase_cordic`` and ``axis_streamer``. The gates stay open while their
domain is in reset. In the partition each line-buffer pair register, each
write queue entry, each bank command and output register, both read select
registers and the settings registers have gates of their own. Each ``fft32`` and ``ifft8``
delay line has a gate of its own, which closes once the last difference of
a block has reached the line's head. Stage 0's line of 16 is two shift
registers of 8 behind gates that open in turn, one a cycle, so that a clock
reaches half its entries; stage 3's line of two is a ring of two entries
that open in turn; the other lines shift. ``test_mode`` forces every gate
open.

5.3 Crossings
-------------

The clock-domain crossings and their schemes are listed below.

=====================================  ==================  =================================================
Signal                                 Direction           Scheme
=====================================  ==================  =================================================
register and weight access             ``apb_pclk``        four-phase request and acknowledge, address and
                                       to ``clk``          data held in flip-flops that ``apb_presetn`` does
                                                           not reset
read data                              ``clk`` to          held by ``reg_file`` from acknowledge until the
                                       ``apb_pclk``        next request; a transfer whose handshake has not
                                                           ended when ``rst_n`` clears it ends with an error
                                                           and zero data, one whose handshake the ``clk``
                                                           side has ended completes with its data (ports
                                                           and registers, section 7.3)
``TAKEN``, ``COMPLETED`` counts        ``clk`` to          3-bit Gray counts, two-flop synchronizers
                                       ``apb_pclk``
reset state of each side               both ways           two-flop synchronizers
results read                           ``apb_pclk``        port B of ``u_results``, slots being written
                                                           refused (ports and registers, section 7.1)
TAP BIST request                       ``jtag_tck`` to     level held until its synchronized copy returns
                                       ``clk``
BIST done and busy                     ``clk`` to          two-flop synchronizers, reported as a pair that
                                       ``jtag_tck``        skips a copy with both set or a first copy with
                                                           both clear, fail bits copied once done is seen
port B clock select                    ``clk`` and         glitch-free multiplexer with two-flop enable
                                       ``apb_pclk``        chains in each domain
=====================================  ==================  =================================================

Every path between two clocks is bounded by a maximum delay of the faster
clock's period and has no hold check. The ``clk`` side decodes the held APB
address and data directly, without synchronizers, which relies on that
bound and on the request being synchronized behind the held values.

5.4 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
``reset_sync`` in its own domain. In ``test_mode`` the raw reset input is
used. The partitions re-time ``rst_n`` through their own ``reset_sync``. A
reset of one domain alone has the effect given below, and no port accepts a
transfer while the logic behind it is in reset.

================  ===============================================================================
Reset             Effect of this reset alone
================  ===============================================================================
``rst_n``         The ``clk`` registers that carry a reset are reset, as given below. SRAM
                  contents are kept and ``CTRL.weight_update`` is set. The APB side sees the
                  reset through a synchronizer and refuses accesses. The TAP is not affected.
                  After the release the framer waits for ``pix_frame`` low.
``apb_presetn``   The APB side is reset (bridge state and synchronized counts). The ``clk``
                  registers keep their values. A request already seen by the ``clk`` side
                  completes there with its own address and data, and its acknowledge is
                  dropped.
``jtag_trst_n``   Only the TAP is reset. A BIST already started continues.
================  ===============================================================================

The outcome at the ports, during each reset and at the first access after
it, is given in *Thaw-HPE ports and registers*, section 7.3.

Control state, valids, counters and every register that drives a port or a
control output keep the asynchronous reset. This covers the framer, the
settings and slot counts, the sequencers and flags, and the output
registers of the stream, the bridge and the TAP. A datapath register that
loads only behind a valid has no reset, because no output takes its value
until the valid has been reset and set again. The units with such
registers are listed below.

=====================  ==============================================================
Unit                   Registers without reset
=====================  ==============================================================
``line_buffer``        pair registers
``fft32``              delay lines and ring entries, stage data, multiplier pipelines
``bank_ctrl``          macro address and write data, read select data, bank output
                       data
``ifft8``              datapath, including the first stage
``pixel_capture``      pin data and pair data
``window_router``      pixel data of both stages
``field_combine``      pin data, row tags, lane, peak and record fields, weight word
``phase_cordic``       iteration datapath
``tilt_unit``          offsets, divider datapath and tilt results
``result_store``       stream read data
``axis_streamer``      prefetch buffer entries
=====================  ==============================================================

The valids, positions, counts and flags of these units keep their reset.
The four-state reset check (``make check-reset``) holds the rule. It
simulates the top in four states through the three resets, with the
registers above unknown, and fails if any output but ``scan_out`` is
unknown after them. It passes at commit 08a3752, with every control and
data output known.

The partition's own ``reset_sync`` takes two rising edges of ``clk`` after
its ``rst_n`` rises. Its pin registers therefore ignore the inputs at those
two edges and take their first inputs at the third.

5.5 Closed gates and read enables
---------------------------------

A clock gate of section 5.2 needs to open only in the cycles in which a
register behind it changes. A gate that opens in more cycles changes power
and nothing else, so the cycles in which each enable must be low are listed
below, for ``test_mode`` low and outside reset.

==========================  ==========================================================================
Gate                        Enable low
==========================  ==========================================================================
line buffer pair register   in every cycle that does not write a valid pair into it. A line's pairs
(32 a partition)            count from 0 at ``win_sol``, and lines alternate between the two halves,
                            the first after reset in half 0.
``fft32`` datapath          from the 49th cycle after the last input point to the next input point.
                            48 cycles after a point, its block has left the delay lines.
``fft32`` ring entry        in every cycle of the datapath clock but one of each two. The two entries
(2 a partition)             of stage 3's ring open in turn, one a cycle.
``fft32`` stage 0 bank      in every cycle in which the line does not run (below), and in every other
(2 a partition)             cycle while it runs: the two banks open in turn, one a cycle.
delay line                  from the SPAN-th cycle after its stage's last input point to the next one
(``fft32`` stages 0, 1, 2,  (the (SPAN - 1)-th for stage 0's two banks): by then the last difference
4; ``ifft8`` stages 1, 2)   of the block has reached the head.
``ifft8`` datapath          from the 16th cycle after the last input point to the next one
bank output register        in every cycle that does not follow a read command at its macro's pins
(4 a partition)             (``A_MEN`` high, ``A_WEN`` low), except while BIST runs
bank command register       in every cycle that is not followed by an access of its macro (``A_MEN``
(4 a partition)             high)
bank read select register   in every cycle that is not followed by a read result of its kind (column
(column and sideband)       pass or sideband)
bank write queue entry      in every cycle in which its bank's queue neither takes a write nor passes
                            one to the macro
pair settings (2)           in every cycle without a window start. At a window start only the gate of
                            that window's pair opens.
crop settings               in every cycle except the grant of the last column block (column 31) of a
                            window
sideband sequencer          outside a crop, which runs from ``column_done`` to the last beat of the
                            window's field stream
sideband peak copy          in every cycle except one latch cycle per crop
sideband squarer, running   from the fourth cycle after the last column pass output or crop read
peak and centroid sums      return, except in the latch cycle
sideband field registers    outside a crop
``phase_cordic``            from the 16th cycle after the last input
``field_combine``           while no field beat arrives and no weight read is in its four-stage
                            pipeline
``axis_streamer``           while no SRAM read is in flight, its buffer is empty and no filler or BIST
                            flush is running
``reg_file`` registers      in every cycle without a write, commit or counted event of that register
``bist_capture`` (3)        while its memory's March is not running
==========================  ==========================================================================

The functional read enables of the SRAMs are listed below. While the macro
enable (``A_MEN``, ``B_MEN``) is low, a read enable has no effect.

================================  ====================================================================
Port                              Read enable
================================  ====================================================================
``A_REN`` of ``u_bank0..3``,      low in every cycle with ``A_WEN`` high, and driven as its inverse
``u_weights`` and ``u_results``
``B_REN`` of ``u_results``        tied high. Port B never writes (``B_WEN`` tied low), and ``B_MEN``
                                  alone starts a read.
================================  ====================================================================

Testbench assertions bound into the RTL check every row of both tables
except ``axis_streamer`` over all runs of the top testbench. The
streamer's gate follows the fill of its prefetch buffer, which its ports do
not show, so that row is not checked.

A partition bench (``tb/part_gates_tb.sv``) also judges four rules at the
pins of the partition's clock-gate cells and SRAMs, to which its checkers
are bound by cell name, so that they hold on any design in which those
cells keep their instances: a gate whose own clock is stopped has its
enable low (the ring entries aside), no gate passes an edge once every
field stream has left and no window input has come for 200 cycles, at
most one line buffer pair gate opens in a cycle and the pair gates open
once for each beat, and outside BIST each bank's ``A_REN`` is the
inverse of its ``A_WEN`` at every rising edge of ``A_CLK``.

6 Modes, scan and BIST
======================

6.1 Modes
---------

The block has three modes, each with its own constraints.

===========  =====================================================================================
Mode         Purpose and clocking
===========  =====================================================================================
``func``     normal operation, port B of ``u_results`` on ``apb_pclk``
``mbist``    memory BIST at speed on ``clk``, port B of ``u_results`` on ``clk``
``shift``    scan shift at 25 MHz on ``clk`` and ``apb_pclk``, with ``test_mode`` and
             ``scan_en`` high
===========  =====================================================================================

6.2 Scan
--------

The design has full scan with chains of at most 250 flip-flops, each chain in
one clock domain. A partition has 20 chains
(``scan_in[19:0]``, ``scan_out[19:0]``), enough for 5,000 flip-flops against
the 4,834 of its latest synthesis. The top's own 3,535 flip-flops, less the
TAP's and its reset synchronizer's, take fifteen chains on ``clk`` and one
on ``apb_pclk``, so the top has 16 chains of its own and its ports carry 96.
Partition ``u_part<c>`` uses ``scan_in[20c+19:20c]`` and the top's own
chains use bits [95:80]. The
TAP's flip-flops stay out of the chains, and no chain ends on the first stage
of a synchronizer. ``test_mode`` bypasses the reset synchronizers and forces
the clock gates open. The chains are inserted by the flow, and the RTL ties
its ``scan_out`` to 0. Register groups that hold their data through a
closed clock gate load every cycle while ``test_mode`` is high, so the
datapath works only with ``test_mode`` low.

Within a domain, a chain takes the flip-flops of one clock net (a clock
gate's output or the free clock) in a serpentine over bands of eight rows,
and then moves to the nearest end of the next such group. After the clock
tree is built, a lock-up latch (``sg13g2_dllrq_1``, named ``scan_lockup_<n>``,
with ``RESET_B`` tied high) is placed on every chain link whose flip-flops
sit on different leaves of the tree and have less hold slack than the hold
repair's margin, and on any link between domains or clock edges. The latch
is clocked from the launching flip-flop's branch and is open while that
clock is low, so the capturing flip-flop receives the data half a cycle
later and needs no hold cell. The latches are not counted in the chain
length.

6.3 Memory BIST
---------------

BIST is started from ``CTRL.bist_start`` over APB or from the TAP's
``BIST_CTRL`` register. It runs March C- on all 18 memories at ``clk`` speed
through the macros' BIST ports, with the word patterns all zeros and all
ones::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); down(r0)

The start hands the traffic over in this order:

1. New frame starts are refused from the request on. A frame being received
   continues to its end.
2. The top waits until every accepted frame has been combined. The records
   of these frames are discarded and counted in ``FRAMES_DROPPED``.
3. All slots are emptied (``COMPLETED`` and ``SENT`` set to ``TAKEN``). The
   records of completed slots not yet sent are lost without being counted in
   ``FRAMES_DROPPED``. An open packet is completed: the word on the port is
   held until accepted, and the remaining words are filler words, generated
   without reading ``u_results``. Filler may still be draining while the March runs.
4. ``CTRL.weight_update`` is set by hardware, in the same cycle as the
   slots are emptied.
5. Port B of ``u_results`` is blocked on the APB side. Once the ``clk`` side
   has seen the block, the multiplexer selects ``clk``, and the March starts
   four cycles after the switch has been seen. After the March, port B is
   switched back to ``apb_pclk`` in the same way.
6. Done and a fail bit per memory are reported in ``BIST_STATUS`` and through
   the TAP, whose captures read busy until the one that reads done. Done
   stays set until the next start or reset.
7. New frames are accepted again after done, when ``CTRL.enable`` is 1.

No packet therefore carries March data, and every record combined from the
erased weights carries the ``weight_update`` flag until software has
reloaded them.

Each memory has its own engine, except that one engine tests port A of
``u_results`` and then port B. The March over 512 words takes 5,125 cycles
and each port of ``u_results`` 2,565 cycles, so with an idle pipeline BIST
takes about 5,170 cycles (44 us) from start to done. The drain of the frames
in flight comes on top, 8,390 cycles in the top testbench for a total of
13,554. The hand-over of port B runs on ``apb_pclk``, so BIST does not
finish while ``apb_pclk`` is stopped.

7 Floorplan
===========

7.1 Partition
-------------

Utilization is counted on the final database as standard cells without
fill, decap and taps, plus macros, over the core area. The partition is
a 3:2 rectangle at 52%. The plan's estimate of 18,000 cells
(430,000 um2) gave a core of about 1,500 x 1,000 um, and the measured
areas below replace it.

The floorplan stage sizes the core from the synthesized netlist that it
reads, so the outline follows the RTL. The standard cells are taken 14%
larger for the trees, repair, spares and diodes that layout adds, which
is what release 1.1's final database held beyond its synthesized cells
and scan twins (57,200 um2 on 412,700 um2). Each flip-flop adds 14.5 um2
for its scan twin, and the four banks of 416.64 x 191.34 um add
318,880 um2. The derivation for the synthesized netlist of the current
RTL (412,691 um2 of cells, 4,834 flip-flops) follows, in whole sites
(0.48 um) and rows (3.78 um).

=====================================  ==================================================
Dimension                              Derivation
=====================================  ==================================================
placed cells                           412,691 x 1.14 + 4,834 x 14.5 = 540,561 um2
core area                              (540,561 + 318,880) / 0.52 = 1,652,771 um2
core width at 3:2                      sqrt(1.5 x 1,652,771) = 1,574.53 um,
                                       3,280 sites = 1,574.40 um
core height                            1,652,771 / 1,574.40 = 1,049.78 um,
                                       278 rows = 1,050.84 um
outline                                pin margins of 9.60 um and 7.56 um on each side,
                                       1,593.60 x 1,065.96 um
=====================================  ==================================================

The routed partition of commit 86ab5ba (``make gds-part``) holds
540,294 um2 of standard cells (28,093 cells) and measures 51.93%.
Releases 1.0 and 1.1 were sized from fixed estimates and built at
1,573.44 x 1,054.62 um, 53.2%.

The banks sit at the four corners, flush with the core edges. Pair A
(``u_bank0``, ``u_bank1``) is the north pair with its pins facing south,
and pair B is mirrored to face north. This leaves a cross-shaped logic
area with the transform and the select stage at its centre, equidistant
from the four banks, 721 um wide between the banks along each edge and
657 um high between the north and south banks. Each bank's output
registers are placed along its pin edge. The partition's pins are on its
west edge, in the band between the banks.

7.2 Top
-------

The top places the partitions in a 2 x 2 array: ``u_part0`` (R0) and
``u_part1`` (MY) in the south row, ``u_part2`` (MX) and ``u_part3``
(R180) in the north row, so that every partition's pin edge faces a side
margin. The channels are 29.76 um between the columns (62 sites) and
29.94 um between the rows, against the limit of 30 um. The row channel
is the widest up to 30 um that brings a partition height and the
channel to a multiple of 0.1 um, so that the TopMetal2 pitch and its
half (section 8.1) lie on the manufacturing grid. Both channels are
hard placement blockages and carry wires only, because logic placed in
them draws the partitions' wires along the middle channel, whose global
route then overflows.

The west and east margins are 120 um wide. Each carries the wires of
both partitions of its column past each other, about 280 wires. The
register stages of the window router stand in both margins and in the
strip, beside the pin edges of the partitions that they drive. A strip
along the south edge holds the rest of the top's logic and
both SRAMs. Field combine and the weights SRAM are in the middle, and the
results SRAM, streamer and APB at the east end. TAP, BIST, reset and
test control are near the south-edge test pins. Both SRAMs face south
and stand 60.48 um below the partitions, so that the wires between the
two halves of the strip have room above the weights SRAM.

The camera pins sit on the west edge at the height of the middle
channel, and their capture registers are held in a region of the west
margin 40.32 um deep beside them. AXI4-Stream and APB pins are on the
east edge of the strip, and test, JTAG, clock and reset pins on the
south edge.

The floorplan stage sizes the strip from the top's synthesized netlist:
its cells, 14.5 um2 for each scan twin and the two SRAMs (175,987 um2),
at 50% across the core. Trees and repair are left out, since they add
about as much as the side margins take (85,700 um2 of release 1.1's
468,100 um2 of placed cells). At 52% the strip was three rows lower,
and the router left an open beside the results SRAM (run record
*Outlines from the netlists and a new ring*). The partition's size is
read from its abstract, and the margins of 120 um are set by routing,
not by area. The derivation for the current RTL (335,822 um2 of cells,
3,536 flip-flops) follows.

=====================================  ==================================================
Dimension                              Derivation
=====================================  ==================================================
core width                             120 + 1,593.60 + 29.76 + 1,593.60 + 120
                                       = 3,456.96 um
strip                                  (335,822 + 3,536 x 14.5 + 175,987) / 0.50
                                       = 1,126,162 um2, over 3,456.96 um 325.77 um,
                                       87 rows = 328.86 um
core height                            328.86 + 1,065.96 + 29.94 + 1,065.96
                                       = 2,490.72 um
die                                    ring margins of 24 um and 22.68 um on each side,
                                       3,504.96 x 2,536.08 um (8.89e6 um2)
aspect                                 1.38 (4:3 is 1.33)
=====================================  ==================================================

The routed top of commit 86ab5ba (``make eco-top``) has this outline.
Its core ends at a whole row, 3.48 um below the north edge of the north
partitions. It holds 464,994 um2 of standard cells (27,307 cells), and
the area outside the partitions is at 35.5%. Releases 1.0 and 1.1 were
built at 3,464.64 x 2,539.40 um (8.80e6 um2, aspect 1.36) around the
smaller partition.

7.3 Layers
----------

Partitions route signals on Metal1 to Metal5 and the top up to
TopMetal1. TopMetal2 carries power only. The partition's abstract blocks
Metal1 to TopMetal1 over its whole outline, so the top's wires pass the
partitions only through the channels and the side margins.

The pixel broadcast runs from the router's register stage in the west
margin to the one in the east margin, 3.2 mm along the middle channel,
which holds no cells and so no repeaters. Every net whose pins span more
than 2.5 mm east to west (28 nets) is routed at twice the width and
spacing on Metal2 to Metal5, which halves its resistance, and the
channels hold no rows, whose via stacks would make such a wire change
layer every 37.8 um.

8 Power grid, decap and spares
==============================

8.1 Grid
--------

A partition's grid has Metal1 rails, Metal5 straps over the banks and
TopMetal1 straps. The Metal5 straps are 2.2 um wide at a pitch of
30.24 um and cross the banks' Metal4 supply pins. The TopMetal1 straps
are 4.0 um wide at a pitch of 75.6 um and are the partition's supply
pins. They run to the partition's outline, so that the top's feeds
meet them at its edge. The plan had Metal5 straps over the whole core,
but over the standard-cell rows they block the via stacks from the
Metal1 rails, so they are kept to the banks.

The top has a core ring on TopMetal1 and TopMetal2 (6 um wide, 5 um
apart, 2 um from the core), Metal1 rails, TopMetal1 straps (4.0 um at 75.6 um) over the
strip, the margins and the channels, and Metal5 straps over its two
SRAMs as in the partition. The TopMetal1 straps lie on the lines of the
partitions' own straps: the west column's set starts at 16.2 um from the
core's west edge and runs to the middle channel, and the mirrored east
column's set starts at 1,777.56 um and runs to the east margin, VSS
first in both. TopMetal1 feeds on these lines join each partition pin
to the top's strap below it in the strip, each south-row pin to the
north-row pin across the middle channel, and each north-row pin to its
own net's side of the ring, with TopVia2 arrays where a feed meets
TopMetal2 of its net. The channels hold no rows, so no via stacks cut
their signal tracks. TopMetal2 straps run east to west over the whole die and
cross the partitions' TopMetal1 pins. They are 8 um wide, and a VDD and
VSS pair repeats every 109.59 um, a tenth of a partition height and a
row channel ((1,065.96 + 29.94) / 10). The straps are placed symmetric
about each partition's mid-height, so every partition instance, mirrored
or not, sees them at the same heights. Their centres lie at
39.825 + k x 54.795 um (k = 0 to 18) above the partition's lower edge,
and the partition can fill TopMetal2 in the lanes between them. The
partition's GDS fills TopMetal2 between those lanes, 5 um and more from
the straps, and the top's fill stays clear of the partitions.

The ring's sides on each edge are lines wider than 5 um on a parallel
run of the whole die, so TM2.bR asks 5 um between them. The kit's deck
runs that rule shielded and passed them at 2 um in releases 1.0 and
1.1, where the same separation without shielding reports 4 edge pairs.
At 5 um neither form reports any (``scripts/tm2_wide_space.drc`` on the
stream of commit 86ab5ba).

Current enters only at the north and south edges, at six taps per rail
on the TopMetal2 ring, three on each edge at a quarter, half and three
quarters of the die width. The taps are 20 um long and are the supply
pins of the block.

8.2 IR drop
-----------

Static drop is limited to 2% of 1.2 V at 1.25 times the power of the
full-rate workload. Drop scales with current, so the limit is 1.6% at
the workload's own power, and the drops of the two levels add. The
budget is shared as below, and each level is checked at the workload's
power against its own share. The top's grid carries the current of all
four partitions from the six taps, while the partition's own grid
measured 0.08% on its routed database, so at RTL freeze the shares moved
from 0.9% and 0.7% to the figures below.

===============  ========  ===========
Level            Share     At 1.2 V
===============  ========  ===========
top grid         1.2%      14.4 mV
partition        0.4%      4.8 mV
total            1.6%      19.2 mV
===============  ========  ===========

The whole sign-off run of each level analyses the static drop with the
activity of the testbench's workload run (``test=workload``, mode
``func``, typical corner). The partition is fed at its TopMetal1 pins
(20 VDD and 21 VSS straps, drawn as 60 and 63 pin shapes) and the top at
its six taps per rail. The results of the whole sign-off runs of
``make signoff`` at commit 1f41928 (release 1.0) and at commit 2a960f1
(release 1.2) are listed below.

===================  ========================  ========================  ========================  ========================
Figure               Partition, 1.0            Top, 1.0                  Partition, 1.2            Top, 1.2
===================  ========================  ========================  ========================  ========================
power                30.51 mW                  135.4 mW with partitions  27.13 mW                  121.5 mW with partitions
VDD drop             0.052% (0.62 mV)          0.535% (6.42 mV)          0.036% (0.44 mV)          0.379% (4.55 mV)
VSS drop             0.032% (0.38 mV)          0.373% (4.47 mV)          0.038% (0.45 mV)          0.330% (3.96 mV)
limit                0.4% (4.8 mV)             1.2% (14.4 mV)            0.4% (4.8 mV)             1.2% (14.4 mV)
===================  ========================  ========================  ========================  ========================

The ``ir`` check passes at both levels in both releases. In release
1.0 the partition's power is 24.2 mW
internal, 6.3 mW switching and 0.03 mW leakage, and 5.5 mW of it is in
the clock tree and 5.3 mW in the banks. The top's analysis counts the
four partitions' 122 mW at their TopMetal1 pins. The current enters at
the six taps and reaches the partitions on the lines of their own pins,
through 246 TopMetal1 feeds into 164 pin lines (section 8.1). The worst
points lie in the side margins at the height of the middle channel,
farthest from a feed: VDD at (140.67, 1,447.91) in the west margin and
VSS at (3,334.04, 1,073.22) in the east margin. Before the feeds were
built, the current ran round the ring's corners and the top read 3.93%
on VDD and 2.17% on VSS (run record *Top grid fed into the partitions'
pins*).

The project's drop check adds the worst drops of the two levels and
scales them to 1.25 times the power. In ``make signoff`` at commit
1f41928 (release 1.0) and at commit 2a960f1 (release 1.2) it read the
figures below and passed.

=====  =======  ==========  ========  ========  ===========  ========
Rail   Release  Partition   Top       Sum       At 1.25      Limit
=====  =======  ==========  ========  ========  ===========  ========
VDD    1.0      0.052%      0.535%    0.587%    0.733%       2.0%
VSS    1.0      0.032%      0.373%    0.404%    0.505%       2.0%
VDD    1.2      0.036%      0.379%    0.416%    0.520%       2.0%
VSS    1.2      0.038%      0.330%    0.368%    0.460%       2.0%
=====  =======  ==========  ========  ========  ===========  ========

At 1.25 times the power the drops are 8.8 mV on VDD and 6.1 mV on VSS
in release 1.0, and 6.2 mV and 5.5 mV in release 1.2.

8.3 Decap
---------

Decap must be at least 4% of standard-cell area in each partition and in
the top. It is sized by the Activ density rule (35%) instead. Decap cells
are placed where fill cells would stand, since they carry 0.50 um2 of
Activ per um2 of row against 0.37 for fill cells, and before detailed
routing they take 80% of the placed standard-cell area. On the final
databases of the whole sign-off runs of ``make signoff`` at commit
1f41928 (release 1.0) and at 2a960f1 (release 1.2) the project's decap
check reads the figures below, with decap counted in the standard-cell
area, and passes.

===============  ===========  ================  ========
Level            Decap        Standard cells    Share
===============  ===========  ================  ========
partition, 1.0   429,630 um2  969,595 um2       44.3%
top, 1.0         363,002 um2  831,144 um2       43.7%
partition, 1.2   417,069 um2  940,244 um2       44.4%
top, 1.2         245,178 um2  554,305 um2       44.2%
===============  ===========  ================  ========

8.4 Spares
----------

Spare groups of four instances (a scan flip-flop, two gates and a tie
cell) with tied inputs serve metal-only fixes. Every flip-flop must be
within 80 um of a group, and the groups make up about 2% of instances.

Groups stand on a staggered grid, alternate rows offset by half the
group pitch. The farthest point from any group is the centre of the
triangle of three neighbouring groups. The partition, which has about
28,000 placed cells, uses rows 100 um apart and groups 115 um apart,
so every point is within 66.5 um of a group. The plan's grid of
120 x 138 um (every point within 79.8 um) was sized for 18,000 cells and
gave 1.38% in the partition. The top takes the partition's grid over its
strip alone, up to the partitions. A grid point on a bank moves out
across the bank's nearest edge when that edge is within 80 um, and the
top drops its points on SRAMs and blockages.

Two further rules hold the distance. Flip-flops left farther than 72 um
from every point after global placement get groups of their own, and
so do those left farther than 72 um from a group after legalization.
Each such group stands on one of them: of those within 72 um of the
lowest one left, the one that has the most of the others within 72 um.
This covers the top's side margins, which hold about 870 flip-flops,
with fewer groups than a grid there. The groups are held in place once
legalized, so the clock tree and routing do not move them. The routed
databases of commit 86ab5ba hold the groups below. The counts by origin
are those that the placement stage reports, and the rest is read by
the project's spare check, which passes.

========================  ============  ============
Figure                    Partition     Top
========================  ============  ============
grid (um)                 100 x 115     100 x 115
grid groups               139           73
added at placement        1             56
added after legalization  3             14
groups                    143           143
spare instances           572           572
placed cells              28,093        27,307
share                     2.04%         2.09%
farthest flip-flop        72.0 um       76.1 um
========================  ============  ============

In release 1.1 the top kept the plan's grid of 120 x 138 um over its
strip and margins and placed each added group at the first far
flip-flop, which gave 203 groups and 2.96%. The project's check accepts
1.5 to 3.0%.

In release 1.2 the partition keeps the grid above (133 groups, 2.01% of
26,479 cells, farthest flip-flop 68.6 um), and the top has no grid. At
first the far flip-flop rule alone placed the top's groups, 141 of them,
3.39% of its 16,654 cells and over the project's window (whole run at
commit 0943c51). The top's groups now come from a greedy cover of its
flip-flops: candidate points lie on an 8 um grid, on a row and outside
the partitions and blockages, and each round takes the point that
reaches the most flip-flops not yet reached, 64 um after global
placement (a flip-flop over a partition counted at its nearest edge)
and 36 um for those that legalization leaves beyond 72 um. The whole
run at commit 2a960f1 holds 106 groups at the top, 424 cells, 2.60% of
its 16,284 cells, every flip-flop within 76.6 um of one, and 2.09% of
the block's 122,200 placed cells.

8.5 Fill
--------

Both levels are filled to the kit's density rules, partly in the
database that sign-off reads and partly only in the GDS. The database
holds decap and filler cells in every gap of the rows, and the Metal5
pieces that the grid generator lays under its via stacks, which are
supply wires. Sign-off reads this database as it stands. The final
databases of the whole sign-off runs of ``make signoff`` at commit
1f41928 hold the counts below.

===============  ============  ============  ===================
Level            Decap cells   Filler cells  Metal5 grid pieces
===============  ============  ============  ===================
partition        33,827        42,765        4,416
top              28,581        69,811        5,010
===============  ============  ============  ===================

Activ and GatPoly fill and the metal fill of Metal1 to TopMetal2 are
added only when the GDS is streamed, by the flow's fill script. Over the
banks and SRAMs only Metal5, TopMetal1 and TopMetal2 are filled. The
partition keeps TopMetal2 fill out of the lanes of the top's straps, and
the top fills only outside the partitions, whose own fill comes with
their GDS. Top-metal fill keeps 3 um from drawn wires (TM1Fil.c,
TM2Fil.c), and Metal4 and Metal5 shapes keep 1 um apart, to hold the 60%
density maximum. The same runs added the fill below, and their DRC,
density included, passed on the filled GDS at both levels.

==========  ===================  ===================
Layer       Partition (um2)      Top, outside the
                                 partitions (um2)
==========  ===================  ===================
Activ       2,250                77,575
GatPoly     2,604                16,884
Metal1      137,621              593,444
Metal2      472,417              937,977
Metal3      471,897              835,507
Metal4      510,574              784,556
Metal5      663,517              712,579
TopMetal1   536,700              468,100
TopMetal2   582,250              689,050
==========  ===================  ===================

In release 1.2 the Activ squares keep 1.6 um apart instead of 4.4 um,
since the smaller top die held 34.9% Activ against the 35% minimum of
AFil.g, and GatPoly squares keep 1.1 um from every Activ shape, fill
included. The whole run at commit 2a960f1 added the fill below, and its
DRC passed at both levels (at 0943c51, with nearly the same fill, the
die held 36.7% Activ and 24.7% GatPoly).

==========  ===================  ===================
Layer       Partition (um2)      Top, outside the
                                 partitions (um2)
==========  ===================  ===================
Activ       17,250               164,575
GatPoly     4                    1,848
Metal1      143,802              674,448
Metal2      508,613              999,727
Metal3      491,088              955,634
Metal4      494,889              718,368
Metal5      628,761              692,794
TopMetal1   535,000              467,950
TopMetal2   542,825              621,975
==========  ===================  ===================

Sign-off times each level without the GDS fill. ``make fill-timing``
measures its effect: it adds every metal fill shape of the level's GDS
to the database as a VSS wire, extracts the layout with and without it
by the flow's rules, takes capacitance 12% higher at slow and 12% lower
at fast as sign-off does, and times mode ``func``. The extractor has no
floating fill, so grounded fill bounds its capacitance from above.
Without fill the measurement gives the sign-off slacks again. On the
final databases and GDS of the whole sign-off runs at commit 1f41928 it
gave the worst slacks below, with the change of the 20 worst paths as
routed.

===============  ============  ========  ========  ======================
Level            Check         Routed    Filled    Worst 20 paths change
===============  ============  ========  ========  ======================
partition        setup, slow   +1.268    +1.222    -0.047 to -0.043
partition        hold, slow    +0.272    +0.302    -0.018 to +0.141
partition        hold, fast    +0.103    +0.103    -0.005 to +0.045
top              setup, slow   +0.405    +0.152    -0.413 to -0.016
top              hold, slow    +0.223    +0.306    -0.013 to +0.159
top              hold, fast    +0.042    +0.090    0.000 to +0.049
===============  ============  ========  ========  ======================

Slacks are in ns. Every slack stays positive with fill, so the margin
holds on the filled layout. The partition's worst setup path, the read
of ``u_bank3``, loses 0.046 ns. The top's worst setup path, from
``scan_in[95]`` into an APB synchronizer, loses 0.253 ns, and the largest
loss at any endpoint, 0.762 ns, is on a settings wire of the window
router along the middle channel (``u_router.cfg_carrier[1]`` into
``u_part0``, +2.885 to +2.123 ns). Setup at fast changes by less than
0.02 ns at both levels. Only mode ``func`` was measured, and the top
times the partitions by their views, which are written without fill, so
a path through a partition pin misses the partition's share of the
effect.

On the final databases and GDS of the whole run of release 1.2 at commit
2a960f1, ``make fill-timing`` gave the worst slacks below (the
partition's database and GDS are those of 0943c51).

===============  ============  ========  ========  ======================
Level            Check         Routed    Filled    Worst 20 paths change
===============  ============  ========  ========  ======================
partition        setup, slow   +1.223    +0.845    -0.378 to -0.007
partition        hold, slow    +0.303    +0.379    -0.001 to +0.150
partition        hold, fast    +0.126    +0.126    0.000 to +0.046
top              setup, slow   +0.795    +0.461    -0.350 to +0.015
top              hold, slow    +0.333    +0.336    -0.004 to +0.027
top              hold, fast    +0.112    +0.113    -0.001 to +0.017
===============  ============  ========  ========  ======================

Every slack stays above the setup margin of +0.25 ns and the hold margin
of +0.05 ns with grounded fill, which bounds the fill's capacitance from
above. The largest loss at any endpoint is 0.487 ns in the partition and
0.619 ns at the top (0.586 ns at 0943c51, where the top's setup read
+0.681 ns routed and +0.483 ns filled).

8.6 Antennas
------------

Every partition input has an antenna diode (``sg13g2_antennanp``) at its
pin inside the partition, and the abstract gives each input its gate
area, so the top's router counts the gates behind the pin. The final
partition database holds 83 diodes, one for each input pin, and 82 of
them stand on their pin's net. The clock tree builder took the diode of
``clk`` as a sink and moved it to the leaf net ``clknet_leaf_14_clk``,
so the ``clk`` pin's net, whose gates are ``bank_clk_root`` and
``clkbuf_0_clk``, has none. Sign-off's ``antenna`` check finds no net
over a rule at either level.

The kit's antenna deck counts a driver as protection as soon as any
metal joins it, so a top gate that a partition output drives only
through the partition's higher metal can pass unseen. The stricter copy
of the deck, in which every gate is judged against the limit of Ant.b
(200) and diffusion protects a gate only when it is joined through the
layer judged or those below (run record *Antennas across the
partition's edge*), was run by hand on the final GDS of both levels of
the whole sign-off runs at commit 1f41928. The results are listed below.

===============  ============  ========
Level            Top cell      Markers
===============  ============  ========
partition        ``hpe_part``  0
top              ``hpe_top``   0
===============  ============  ========

No category of the deck (Ant.a to Ant.i) reported a marker at either
level, so both levels are antenna-clean by sign-off's check and by the
stricter copy.

9 Sizes and margins
===================

9.1 Cell budget
---------------

The cell counts are listed below: the plan, the synthesis of each unit at
``TWIDDLE_WIDTH`` 14 in release 1.0 and in release 1.2, the synthesis and
the final database of each level in releases 1.2 to 1.4, the size bar
that the sign-off's size check applies and the project's own target for
placed cells. The plan's figures are the requirements' estimates (about
18,000 cells a partition, 13,000 in the top's own logic and 85,000
placed cells in the block). The size check passes a synthesized netlist
of at most 1.5 times the planned cells, 27,000 for the partition and
19,500 for the top's own logic. The counts take cells on the final
database with its clock tree, without fill, decap and taps. Unit figures
come from each unit's own synthesis with a clock-only constraint and do
not add up exactly to their level's. Release 1.0's level figures are
those of the whole run at commit 1f41928, release 1.2's those of the
whole run of release 1.2 (run record *Area and power recovery, release
1.2*) and release 1.3's those of the whole run of release 1.3 (run record
*Port repairs and scan enable, 1.3*), and release 1.4's those of its
runs (run record *Ring clearance at the north partitions, 1.4*). Releases
1.3 and 1.4 change the top alone.

==========================================  ========  ========  ========  ========  ========  ========  ========  ========  ========
Group                                       Planned   1.0       1.2       1.2       1.3       1.3       1.4       Size      Placed
                                                      synth.    synth.    final     synth.    final     final     bar       target
==========================================  ========  ========  ========  ========  ========  ========  ========  ========  ========
FFT with multipliers                        10,000    11,934    11,884
line buffer                                 1,100     1,877     1,793
bank control                                1,800     1,858     1,883
sideband, without the inverse transform     2,500     3,028     2,961
inverse transform                           1,800     3,168     3,058
BIST and control                            800       768       768
partition                                   18,000    23,228    21,754    26,479    21,754    26,479    26,479    27,000    26,500
combine                                     4,000     8,099     4,334
CORDIC                                      2,500     5,076     1,194
tilt                                        1,500     1,009     1,108
APB and registers                           2,200     1,754     1,754
capture, routing, results and streamer      1,400     2,478     2,486
TAP, BIST, resets                           1,400     1,050     1,050
top's own logic                             13,000    20,607    11,949    16,284    12,033    16,820    16,580    19,500    22,000
block, four partitions and the top          85,000    113,519   98,965    122,200   99,049    122,736   122,496             128,000
==========================================  ========  ========  ========  ========  ========  ========  ========  ========  ========

The synthesis figures leave out the buffers that placement removes. The
size check counts them too, 22,329 cells for the partition and 12,489 for
the top's own logic in releases 1.3 and 1.4, and both are within their
bars. The placed block of release 1.4 is 44% above the requirements'
estimate of about 85,000 cells, and this miss stands in
``signoff/pending`` as ``placed-cells``. Of it, the synthesized logic is
99,049 cells, 17% over the estimate, mostly in the partition's FFT, line
buffer and inverse transform, and layout adds 4,725 cells a partition
and 4,547 at the top in trees, hold cells, repair buffers, lock-up
latches, tie cells and spares.

The level figures of release 1.2 are those of its second pass (run
record *Area and power recovery, release 1.2*, sections 7 and 8): the
level's synthesis without its buffers, which placement removes, and the
final database, the top's from the whole run at commit 2a960f1, whose
spare cover took its groups from 141 to 106 (section 8.4). The top's own
logic is 26% under its release 1.2 target,
the partition 21 cells under its target of 26,500 and the block 4.5%
under 128,000. In the first pass the transform had grown by 1,800 cells when
its delay lines became gated rings, and the partition stood at 28,448.
The second pass gave stage 1 a multiplier of constant products for its
W16 powers (2,395 cells for 3,645), made stages 1 and 2 shift again and
stage 0 two shift registers taken in turn (section 5.2), which took the
transform to 11,884 cells and the partition to 27.13 mW at the workload,
within its 28.5 mW.

The units over their plan were examined for release 1.2, with the unit
synthesis figures of the commits named here. In the combine the second
lane was the whole excess. A lane takes about 3,175 cells (344
flip-flops, four 16x8 partial products, two 32-bit and two 38-bit
adders), and folding the unit onto one lane (section 4.4) brought it from
8,085 to 4,334 cells at commit 8f505c9, with 751 flip-flops, 693 of them
without reset. The CORDIC was folded in the same way (section 2.10). The
inverse transform now shares one constant multiplier between the real and
imaginary products, which took it from 3,164 to 3,027 cells at commit
08a3752. A transform at half rate would save more, but it doubles the
time of both passes and gives a sideband time of 374 cycles, over the
budgets of ``u_part2`` and ``u_part3`` on one lane (section 4.5), and the
cycle model run at that time misses the pair deadline. The line buffer
keeps both lines (1,793 cells at commit 8aeab49). With one line, the next
line's pairs arrive one a cycle from 48 cycles after the line is ready,
while the row read can start up to 29 cycles after ready and takes one
pixel a cycle, so the write of pair 15 would follow its read by only 3
cycles in the closest legal timing, and any longer wait for the transform
would corrupt the row. A shift-register layout, which moves every stored
pixel at each read, would clock each storage flip-flop 32 times a line
instead of once.

The layout adds cells to the synthesized netlist and takes some out. The
table below counts them by cause on the final databases of release 1.0
(whole run at a3d2544) and of release 1.2 (the partition at 0943c51 and
the top at 2a960f1). Each inserted cell is
assigned by the net it drives. The trees of the reset, scan-enable and
test-mode nets are counted whole, hold cells by the pin at the end of
their chain, and the other buffers by the fanout of the net that they
split or else by the setup slack at their output at slow.

============================================  ==========  ==========  ==========  ==========
Cause                                         Part 1.0    Part 1.2    Top 1.0     Top 1.2
============================================  ==========  ==========  ==========  ==========
synthesized netlist                           23,228      20,627      20,573      11,797
clock trees                                   880         916         725         591
reset, scan-enable and test-mode trees        1,798       879         1,585       557
fanout of other nets over 8 loads             966         830         1,235       823
long wires, slew and load limits              15          294         223         805
setup repair, under 2 ns of slack             197         241         302         84
buffers on paths with 2 ns of slack or more   532         160         1,085       99
hold into SRAM inputs                         180         70          152         139
hold behind partition outputs                 0           0           137         0
hold on scan data                             52          17          450         13
hold at ports and other registers             28          124         226         96
port buffers                                  140         140         262         340
tie cells                                     269         492         231         340
spare groups                                  560         532         820         424
antenna diodes                                83          82          5           17
rebuilt logic                                 111         1,075       503         159
final database                                28,129      26,479      27,440      16,284
============================================  ==========  ==========  ==========  ==========

In release 1.2 the reset, scan-enable and test-mode trees are built by a
step of their own before placement repair (``flow/common/buffering.tcl``):
the sinks are grouped by placement into groups of at most 8, one buffer
stands at each group's centroid, and the levels repeat up to a root
beside the driver. The nets are then held from repair. The partition's
trees are each at the minimum of a fanout-8 tree for their sinks: 675
buffers in 5 levels for 4,700 scan-enable pins, 192 in 4 for the 1,335
reset pins that remain and 12 for 71 test-mode pins, 879 in all against
the target of 900. Registers whose state no output shows after reset
have none (section 5.4), and their reset pins share tie cells, 8 at most
on a net of 250 um or less in the partition and 100 um at the top. The top's trees hold 557 buffers in at most 4 levels,
and each partition pin on those nets over 600 um from the net's driver
is reached by a chain of one or two ``sg13g2_buf_16`` repeaters along
the strip and the side margin, 22 in all, so that the deepest path has 6
levels and 579 buffers serve the three nets.

After placement repair and again after the repair on the global routes,
every repair buffer whose output keeps 2 ns of setup slack at
placement, 1.5 ns on the global routes, and more hold slack than its own
delay is removed, where the merged net stays within 7 loads and 400 um
and touches no port or macro. Those kept are listed with the limit that
kept them in ``build/<level>/5_route_idle_buffers.tsv``. 160 remain in
the partition and 99 in the top, against the targets of 150 and 300.
Hold cells on scan data fell from 52 and 450 to 17 and 13 with the chain
order and lock-up latches of section 6.2 (19 at the top at 0943c51).

9.2 Timing budgets
------------------

The paths that set the architecture are derived below from the 8.47 ns
period, 250 ps of setup uncertainty and 5% OCV, at the slow corner.

=======================  ===========================================  ===========================================
Path                     Derivation                                   Design rule
=======================  ===========================================  ===========================================
SRAM read                8.47 - 6.6 (clock to output) - 0.25 - 0.33   a register at each bank's output pins with
                         (5% OCV) = about 1.3 ns for wire and setup   no logic ahead, the 4-way select in the
                                                                      next stage
pixel input              8.47 - 5.5 (outside) - 0.25 = 2.7 ns         capture flip-flops within 100 um of the
                                                                      pins, no logic ahead
pixel broadcast          about 3.2 mm to the farthest partition       two register stages, in the top's margins
                                                                      and strip
AXI4-Stream              8.47 - 3.8 - 0.25 = 4.4 ns inside            outputs from flip-flops, ``axis_tready``
                                                                      and ``axis_tvalid`` into their load enable
APB                      20 - 8 - 0.25 = 11.75 ns inside              ``apb_prdata``, ``apb_pready`` and
                                                                      ``apb_pslverr`` from flip-flops
complex multiply         16 x ``TWIDDLE_WIDTH``, about 5 ns alone     three pipeline stages
partition boundary       register to register                         every partition input captured at its pin,
                                                                      every output from a flip-flop
=======================  ===========================================  ===========================================

The SRAMs need 0.85 ns of input hold at slow and 0.33 ns at fast, while
cell delays change about 2.2 times between the corners. Delay cells
sized at fast alone would leave hold failing at slow, so hold is repaired
with both corners loaded and SRAM input hold is budgeted from the slow
Liberty. The SRAMs' address and data inputs have negative setup times,
so their clock pins take an earlier branch of the tree to give the read
path margin, and hold into the SRAMs is then repaired at both corners.
The top's placement and routing time port B of ``u_results`` on both
``clk`` and ``apb_pclk``, so that hold repair also covers the March's
paths into it in ``mbist``. Sign-off times each mode with its own
constraints.

9.3 Timing as built
-------------------

The worst slacks of the partition are listed below, over every mode,
with 5% OCV and the uncertainties of section 5.1. The whole sign-off
run of ``hpe_part`` from ``make signoff`` at commit 1f41928 times the
extracted parasitics at the slow, typical and fast corners. The router's
timing of the final database, with both corners loaded, is given beside
it.

===============================  ==============  ==============
Partition                        Sign-off        Router
===============================  ==============  ==============
setup, slow (ns)                 +1.268          +1.153
hold, slow (ns)                  +0.271          +0.217
hold, fast (ns)                  +0.103          +0.080
===============================  ==============  ==============

The partition's worst setup path is the read of ``u_bank3`` into its
output register (``A_DOUT[19]`` to ``u_banks.g_bank[3].output_data[19]``).
Its sign-off run passed its slack check in every mode at the three
corners (60 of 60 items).

The whole sign-off run of ``hpe_top`` from ``make signoff`` at commit
1f41928 passed its slack check in every mode at the three corners (69 of
69 items), with the partitions timed by their Liberty views: +0.405 ns of
setup slack at slow, from ``scan_in[95]`` into an APB synchronizer, and
+0.042 ns of hold slack at fast, from a register of ``u_regs`` into the
data input of ``u_weights``, in ``func``. The router's timing of the
final top database gives +0.663 ns of setup slack at slow and +0.172 ns
and +0.057 ns of hold slack at slow and fast. The top's repair on the
extracted routes again stopped on legalization (DPL-0002, a gap of 4
sites between a port buffer and a decap cell near the core's south-west
corner) and undid its round, so its hold cells are those of the earlier
repairs. The ECO stage found every mode met at both levels and repaired
nothing.

Both levels build their clock trees with a skew limit of 0.3 ns and
clusters of eight sinks. The SRAMs' clock pins take their own earlier
branch, and clock gates are reached early, so the spread of latencies
that the reports count includes both on purpose. The sign-off figures
below are at slow in ``func``, and both levels passed their ``clocks``
check (15 of 15 items in the partition, 33 of 33 at the top).

=====================================  ============  ============
``clk``, sign-off                      Partition     Top
=====================================  ============  ============
latency at the port registers (ns)     1.809         3.183
skew (ns)                              0.656         0.297
skew at the port registers (ns)        0.284         0.116
=====================================  ============  ============

The router's clock trees are listed below, as the tree builder reports
them.

=========================  ========  ========  ===================  ==========
Tree                       Buffers   Levels    Latency (ns)         Skew (ns)
=========================  ========  ========  ===================  ==========
partition ``clk``          865       7 to 9    1.425 to 1.533       0.109
top ``clk``                669       6 to 21   1.171 to 3.364       2.192
top ``apb_pclk``           21        2 to 4    0.408 to 0.697       0.289
top ``jtag_tck``           20        4 to 5    0.536 to 0.543       0.007
=========================  ========  ========  ===================  ==========

The top's ``clk`` tree reaches the partitions' clock pins early, by
about the latency of each partition's own tree, and its clock gates
about 1.1 ns before its last register. The tree builder takes a view's
latest register as that latency, which leaves the top's registers about
0.25 ns late at slow against the partitions' registers on average. The
top's tree stage therefore puts one or two buffers in front of each
partition clock pin until the mean clock arrival of the partition's
registers, written by the partition's own tree stage, meets that of the
top's registers on ``clk`` (run record "Scan order, lock-up latches and
hold"). The builder reports 0.239 ns as
the skew of the tree itself. The router's skew report of each level's
final stage gives the widest setup pair of ``clk``, uncertainty included:
2.01 ns in the partition, from a bank command register at 2.04 ns to
the clock pin of ``u_bank0`` at 0.28 ns, and 2.53 ns at the top, from a
window router register at 3.30 ns to the clock pin of ``u_part0`` at
0.98 ns. Both pairs are the early branches above.

9.4 ECO stage
-------------

The flow repairs both levels in the functional mode at the slow and fast
corners. An ECO stage then runs on each level's routed database, once for
each mode that sign-off times (``func``, ``mbist``, ``shift``, in that
order), each session reading the database of the one before. It times
the extracted wires with that mode's constraints at both corners, counts
slew and load violations, and repairs on the routed database only a
mode that misses, with the same margins as the routed repair. Its last
database is the one that the GDS, the partition's views and sign-off
read.

10 RTL freeze
=============

The RTL is frozen at commit 3880fb4. The last change before it packed the
one-bit stage flags of ``phase_cordic`` and the dark flags of
``field_combine``, because the first whole sign-off runs showed that the
sign-off's RTL reader and synthesis number one-bit unpacked arrays in
opposite orders. A later RTL change needs a reason from a report, a
review finding or a failing test, and is made as an ECO with its own
sign-off configuration.

ECO 1 is the first such change. It refuses an APB access to an address
that holds no register and moves the revision in ``ID`` and ``IDCODE`` from
1 to 2 (*Thaw-HPE ports and registers*, section 9). It is made in the top's
spare cells and metal only, on release 1.0's final database, and the
partition is unchanged. The RTL and bench changes are patches that make
applies to a copy, so that rtl/ and tb/ stay those of release 1.0 and
``make signoff`` still rebuilds it.
