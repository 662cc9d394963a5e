.. ===========================================================================
.. runs.rst : band runs, floorplan sizes and results by run
.. ===========================================================================

===================
Kandy-DDC band runs
===================

1 Floorplan
===========

The band outline is derived from the synthesized cell area of run B3, with
every flip-flop counted as SDFHx1, at 58% starting utilization and a 2:1
aspect with the long edge on the strip. The core keeps a margin of 1.08 um
(four rows) on every side. The derived sizes are given in the following
table.

==============================  =======================================================
Item                            Value (run B3)
==============================  =======================================================
Synthesized cells               13,119 (10,936 logic, 2,181 flip-flops, 2 clock gates)
Synthesized area                1,929.07 um2
Area with scan flip-flops       2,088.02 um2
Die                             88.020 x 44.010 um
Core                            85.860 x 41.850 um, 155 rows
Starting utilization            58.1%
Placed utilization              60.3% (taps excluded)
Signal pins                     233 on M3, south edge, 0.324 um pitch
Supply grid                     M1 and M2 rails, M5 and M6 straps, pins on M6
Scan chains                     1,091 flip-flops (inverting) and 1,090 (true)
==============================  =======================================================

The pins run from west to east in the order clk_fs, rst_n, sync, strobe,
run, smp_data0, smp_data1, smp_ovr, bus_*, coef_data[0] up to
coef_data[127], out_iq, out_valid, test_mode, scan_en, scan_in and
scan_out. The ascending coef_data order suits the SRAM at R180 (pins
east), where rd_out[0] is the pin nearest the band. Runs B1 and B2 used
the descending order, which suits MX.

2 Runs
======

Each run was made from a clean clone at the commit named, with the band
RTL as committed there, eight threads and placement seed 1. Slack is
at SS with ideal clocks, the specification's uncertainties and 5% derates,
from the flow constraints (test_mode held at 1, scan_en free). The results
are given in the following table.

====  =======  =========  ==============  ==============  ==============  ===============  ========  =======  ===
Run   Flow     Stage      clk_fs (ps)     clk_h (ps)      clk_q (ps)      Hold (ps)        Overflow  Area     DRC
====  =======  =========  ==============  ==============  ==============  ===============  ========  =======  ===
B1    d8c8a90  placement  +60.7 / 0       +77.5 / 0       -81.1 / -594.9  -7.4 / -865.2    0.099     2,167.0  n/r
B2    6411ebc  placement  +70.7 / 0       +65.2 / 0       -26.3 / -73.6   +18.2 / 0        0.100     2,184.5  n/r
B3    53bb92a  placement  +31.0 / 0       +101.2 / 0      +35.1 / 0       +18.3 / 0        0.099     2,165.1  n/r
====  =======  =========  ==============  ==============  ==============  ===============  ========  =======  ===

Setup figures are WNS / TNS per clock, hold is the worst clock's WNS /
TNS, overflow is that of the final global placement, and area is the
placed cell area in um2 without taps. DRC is not run (n/r), because the
band flow ends at placement. The runs are recorded in ``band_place.rst``.

The targets at placement are -44 ps on
clk_fs, -89 ps on clk_h and -178 ps on clk_q, and every run meets them.
