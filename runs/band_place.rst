.. ===========================================================================
.. band_place.rst : band placement, port buffers, clk_q paths and flow rule
.. ===========================================================================

===============================
Band placement, B1 to B5
===============================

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

4 Run B3
========

Run B3 takes the band RTL at 6e84ae9, in which the accumulator restart
flag and the run flags moved to clk_q, with the coef_data pins now rising
from bit 0 in the west. The hold multicycle to clk_q now starts at
frame_ok, the clk_fs flag that the assertion holds. Every clock is
positive at placement, as the following table shows.

=======  ==========================================  ====================================  =========
Clock    Start                                       End                                   Slack
=======  ==========================================  ====================================  =========
clk_fs   u_band_regs.blank                           u_mixer.upper_product[2][11]          +31.0 ps
clk_h    scan_en (flow constraints only)             u_halfband_h registers (SE)           +101.2 ps
clk_q    u_requantizer.start_threshold[14]           u_requantizer.threshold[6]            +35.1 ps
=======  ==========================================  ====================================  =========

The worst clk_q path still starts at a clk_fs register and has one clk_fs
period. The RTL comment says the window settings have three clk_fs
cycles, but the assertion holds only their stability at clk_q edges, not
the load at the step to 1, so no setup multicycle is written.

5 Checks
========

The floorplan check passed on B2 and B3, and each of its nine kept bad
inputs was rejected. The placed netlists of B2 and B3 were proved
equivalent to the RTL with scan_en held at 0 and the scan outputs
removed, and the same check refused a copy of B3's netlist with two
bus_wdata bits swapped (exit 1, not equivalent). The early sign-off runs on B2's and B3's DEF ended SIGNOFF
PARTIAL with placement, constrained, exceptions and sdc passed. The whole
``make ci`` of B3 took 2 minutes 49 seconds at eight threads, of which
the early sign-off run took about two, before the refused-netlist case
was added to it (about 40 seconds more). The following were not run: clock tree,
routing, DRC, extraction, the FF corner and every other sign-off check.
Hold figures are at ideal clocks and are no sign-off figure.

6 Runs B4 and B5, flow constraint rule
======================================

Up to run B4 the band's flow constraints held test_mode at 1. Every
divided clock then passed its bypass mux, so placement timed clk_h and
clk_q as clk_fs behind the mux while the functional mode divides them.
The specification, section 13, now asks for the functional constraints
with scan_en free and test_mode held at 0 in the flow of both levels.
Run B4 is the last run under the old rule, on the band RTL of 32daffe.

Run B5 holds test_mode at 0 in the flow as in the sign-off functional
mode. Its first try stopped at the constraint check after placement:

.. code-block:: text

   Warning: There is 1 data pin beside a clock with no clock gating check.
     u_band_clocks.u_clock_mux_h.u_mux/A1
   Error: place.tcl, 23 checks.tcl: the constraints leave paths open

Placement had buffered the divider bit in front of the clk_h mux, and the
timer then took clk_fs at the mux's bypass input for a gating clock. The
bypass arcs (B1 to Y) of both muxes are now disabled in func, with a
written reason, as at the top. The floorplan check then failed chain 0
after 81 flops, because repair had hung the next scan input behind a
clock inverter (CKINVDCx20) on the functional QN net. The check now
follows clock inverters as it follows buffers and inverters, and all
2,181 flops are found on their chains.

The comparison is given in the following table.

============================  ================  ================
Figure                        B4 (32daffe)      B5 (5c08d86)
============================  ================  ================
Flow constraints              test_mode = 1     test_mode = 0
clk_fs setup WNS              +68.2 ps          +47.2 ps
clk_h setup WNS               +98.0 ps          +90.0 ps
clk_q setup WNS / TNS         -4.0 / -5.6 ps    +38.0 / 0 ps
Hold WNS, ideal clocks        +18.2 ps          +18.3 ps
clk_fs endpoints              2,683             2,681
Placed cells without taps     13,995            13,995
Placed utilization            60.07%            60.18%
Final overflow                0.099             0.100
============================  ================  ================

The worst paths of B5 per clock are given in the following table.

=======  ==========================================  =====================================  =========
Clock    Start                                       End                                    Slack
=======  ==========================================  =====================================  =========
clk_fs   u_band_regs.blank                           u_mixer.lower_product[3][6]            +47.2 ps
clk_h    u_halfband_fs.y_odd[1][0]                   u_halfband_h.g_channel[1].outer_pair   +90.0 ps
clk_q    u_requantizer.start_threshold[0]            u_requantizer.threshold[14]            +38.0 ps
=======  ==========================================  =====================================  =========

The clk_h figure of B4 came from scan_en, which had an input delay there
too, and B5's is a real halfband path. The clk_fs loss is a different
draw of the timing-driven placement on the same path shape as B3. The
clk_q path is the requantizer's window settings, loaded on clk_fs and
held only at clk_q edges by the RTL's assertion, so it keeps one clk_fs
period (see section 4). The two clk_fs endpoints that went are the scan
outputs, which are constant once test_mode is 0.

B5 passed the floorplan check, rejected all nine kept bad inputs, was
proved equivalent to the RTL with scan_en held at 0, and the equivalence
check refused the netlist with two bus_wdata bits swapped. Its early
sign-off run ended SIGNOFF PARTIAL with placement, constrained,
exceptions and sdc passing. The shift paths behind the clock gates are
now timed at the functional clock periods in the flow, and their shift
timing at the test clock is still unchecked until the whole sign-off run.
