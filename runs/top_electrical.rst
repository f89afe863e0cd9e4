==============================
Top slew on the crossing wires
==============================

With cells kept out of the channels, the top's whole sign-off run
failed ``electrical`` on five pins, all at the slow corner and one at
typical, in every mode:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 5 pins over; worst rebuffer5265/A 2.997 ns
     (at most 2.507), rebuffer1507/A 2.68 ns (at most 2.507)
   fail slew/func/typ_1p20V_25C: 1 pins over; worst rebuffer5265/A 2.536 ns

Each is a two-pin net from a buffer in the east margin to one in the
west margin, 3.3 mm along the middle channel, carrying a bit of the
router's carrier settings (``u_router.cfg_carrier``) to the west
partitions. The sign-off parasitics give ``net1588`` 0.96 pF and
3.47 kOhm, so the wire alone accounts for the slew, and its driver is
already a ``sg13g2_buf_8``. The router's own extraction of the same net
gave 0.75 pF and a slew of 1.44 ns, so repair saw no violation after
routing. At global route, repair reported 33 drivers whose slew it
could not meet, since no buffer can stand in a blocked channel.

Three changes were tried on a copy of the layout, each judged by
``signoff run --only electrical,slack``:

============================================  =========================  ==========
Change                                        Electrical                 Setup slow
============================================  =========================  ==========
channels as soft blockages                    13 slew, 13 capacitance    -0.157 ns
repair margins of 30% at every stage          3 slew, 2 capacitance      +0.789 ns
bays of 20 um every 500 um, opened after      3 slew violations left     -0.660 ns
global placement                              at global route
============================================  =========================  ==========

Soft blockages let logic back into the channels and repair buffers
chained along them. Margins made repair act at global route, but its
buffers were legalized to the channel ends. Bays took the buffers, and
also moved the combine's request path, which then missed setup by
0.66 ns. None is kept. The slew misses stay open with the figures of
the whole run; buffering these wires needs legal sites along the middle
channel, which the channel's routing capacity does not leave.
