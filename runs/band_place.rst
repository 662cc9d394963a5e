.. ===========================================================================
.. band_place.rst : band placement, port buffers and the clk_q paths
.. ===========================================================================

=========================
Band placement, B1 and B2
=========================

1 Cause
=======

Run B1 placed the band with no buffers at its ports. Each input port
register then sat straight behind its pin, and with an input delay of 0 at
the mean clock and 8 ps of hold uncertainty every such register missed
hold by about 7 ps before any clock tree or hold repair. Sign-off also
asks for a buffer at every port that switches. The worst setup paths, on
clk_q, started at the clk_fs slot register, as the following lines from
B1's path report show.

.. code-block:: text

   Startpoint: u_band_clocks.slot[2]$_DFFE_PP_   (clk_fs)
   Endpoint:   u_polyphase.acc_q[29]$_DFF_P_     (clk_q)
                              -81.1   slack (VIOLATED)
   Startpoint: bus_addr[4] (input port clocked by clk_fs)
   Endpoint:   u_band_regs.addr_port[4]$_DFF_P_
                               -7.4   slack (VIOLATED)

2 Fix
=====

Run B2 buffers every switching port before timing-driven placement. The
scan output gates are no longer held by dont_touch, so their ports are
buffered too. scan_en keeps the root buffer of its own tree. The
comparison is given in the following table.

============================  ==============  ==============
Figure                        B1 (d8c8a90)    B2 (6411ebc)
============================  ==============  ==============
clk_fs setup WNS              +60.7 ps        +70.7 ps
clk_h setup WNS               +77.5 ps        +65.2 ps
clk_q setup WNS / TNS         -81.1 / -594.9  -26.3 / -73.6
Hold WNS, ideal clocks        -7.4 ps         +18.2 ps
Port buffers                  0               230
Placed utilization            59.6%           60.0%
============================  ==============  ==============

The clk_q gain comes from a different draw of the timing-driven placement
as much as from the buffers, because the worst path does not pass a port.

3 Remaining paths
=================

The worst paths of B2 per clock are given in the following table.

=======  ==========================================  ====================================  =========
Clock    Start                                       End                                   Slack
=======  ==========================================  ====================================  =========
clk_fs   u_mixer.ovr_port                            u_mixer.upper_product[0][10]          +70.7 ps
clk_h    scan_en (flow constraints only)             u_halfband_h.g_channel[0].centre[8]   +65.2 ps
clk_q    u_band_clocks.slot[2]                       u_polyphase.acc_q[33]                 -26.3 ps
=======  ==========================================  ====================================  =========

The clk_q misses are all one path shape. The accumulator's phase-0 select
(first = slot[2:1] == 0) comes from a clk_fs register, so the whole
multiply-accumulate into acc_i and acc_q has one clk_fs period instead of
one clk_q period. slot[2:1] only changes at the step to 4p + 1, three
clk_fs cycles before the clk_q edge, but the RTL asserts only that slot
is stable at clk_h edges. Without an assertion of the load phase no
setup multicycle may be written, so the path stays at 889 ps. The
requantizer's threshold loop (frame_valid and start_threshold to
threshold) has the same shape with about 30 ps of slack.

4 Checks
========

The floorplan check passed on B2, and each of its nine kept bad inputs
was rejected. The placed netlist of B2 was proved equivalent to the RTL
with scan_en held at 0 and the scan outputs removed. The early sign-off
run on B2's DEF ended SIGNOFF PARTIAL with placement, constrained,
exceptions and sdc passed. The following were not run: clock tree,
routing, DRC, extraction, the FF corner and every other sign-off check.
Hold figures are at ideal clocks and are no sign-off figure.
