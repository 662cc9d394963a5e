.. ===========================================================================
.. floorplan.rst : sizes and margins of the band and the top
.. ===========================================================================

==========================================
Kandy-DDC floorplan
==========================================

1 Design
========

The top is one row of four bands over a strip of standard cells and SRAMs.
The samples enter on the west edge and fan out along the north side of the
strip to each band. Each band takes its coefficient rows from the SRAM
below it, and the lanes leave on the east edge. The register port enters
on the north edge and reaches the strip through the middle channel.

.. image:: images/ddc_top_placed.png
   :width: 100%

The picture shows the placed top of the run recorded in ``runs/ddc_top_place.rst``,
drawn from its DEF without the supply wiring. It was made with the stand-in
band abstract described in section 2.

Distances are in um. Steps in x are multiples of 0.432 um, which holds the
site (0.054), M3 (0.036) and M5 (0.048) pitches, so that the band pins meet
the top's tracks. Steps in y are multiples of the 0.27 um row.

2 Band outline
==============

Each band is sized from its synthesized cell area, scan flip-flops
included, at 58% utilization, with a 2:1 outline whose long edge faces
the strip. The planned band of about 26,000 cells gives the following
outline, which the top uses until the band flow writes its own views.

=============================  ==========  ==================================
Quantity                       Value       Derivation
=============================  ==========  ==================================
Cell area                      3,801 um2   outline area x 0.58
Outline area                   6,553 um2   114.48 x 57.24
Width                          114.48 um   2 x height, 265 steps of 0.432
Height                         57.24 um    212 rows
=============================  ==========  ==================================

The stand-in abstract (``flow/ddc_top/band_abstract.py``) places the band's
233 signal pins evenly on the south edge in the band flow's order, with
coef_data in the east half, and carries horizontal M6 supply straps. Its
timing figures are placeholders. The top takes the real LEF, Liberty and
size from the band flow as soon as they exist.

3 Strip
=======

The strip holds four fakeram_256x128 SRAMs (16.72 x 84.0 um), one under
each band, and every top standard cell. Its height is set by the SRAM and
the rows that the data flow needs around it, as given in the following
table.

==============================  ==========  =================================
Item                            Height      Use
==============================  ==========  =================================
Rows under the SRAMs            2.16        taps, halo and the SRAM pin keep-out
SRAM                            84.00       coefficient rows
Corridor above the SRAMs        8.86        sample pipeline, register bus,
                                            band launch registers, clk_fs trunk
Strip                           95.04       352 rows
Gap to the bands                2.16        keeps the top row's rail off the
                                            band obstruction
==============================  ==========  =================================

Each SRAM stands upright, in MX or R180 only, with its pin edge facing the
band's coef_data pins so that no row wire crosses the macro. The pin edge
is 2.59 um from the nearest coef_data pin. With the stand-in pin order
the coef_data pins lie in the east half of the band, so the SRAMs are R180
(pins east) and start 32.40 um into each band. The SRAM keep-outs are as
follows:

* a hard placement blockage 1.08 um wide around every SRAM, and rows cut
  1.08 um from its edges,
* a soft blockage 4.32 um wide along the pin edge, which global placement
  leaves free for the hold buffers that the SRAM pins need (about five per
  input, from the kit's 50 ps hold requirement).

The west end of the strip, west of the L1 SRAM, holds ADC capture, the
AGC and the attenuator registers. The east end, east of the E6 SRAM, holds
the output mux and the lane registers. The register port, the bridge and
the top divider lie in a 70 um wide region below the middle channel, in
the upper 40 um of the strip. These are placement regions of the flow
(``flow/ddc_top/guide.tcl``). The bridge's band bus launch registers and
the sample pipeline are left free, so that each set settles under its
band.

4 Die
=====

The die follows from the band row and the strip, as given in the
following table.

===========================  ==========  ====================================
Quantity                     Value       Derivation
===========================  ==========  ====================================
Channel between bands        10.368      24 steps, nearest to 10 um
Band step                    124.848     114.48 + 10.368
Core width                   488.928     4 x 124.848 - 10.368
Core height                  154.44      95.04 + 2.16 + 57.24
Edge margin, east and west   5.184       12 steps
Edge margin, north and south 2.16        8 rows
Die                          499.392 x 159.84
===========================  ==========  ====================================

Rows exist only in the strip. No cell is placed in the channels or over
the bands, which keeps the channels free for the register port wires and
for routing between the strip and the bands' south edges.

5 Pins
======

The pins are placed by edge, as given in the following table. The
clk_fs, clk_att and lane_clk pins sit on M4 tracks at the height of the
corridor above the SRAMs, where the clk_fs trunk runs along the strip.

=======  ============================================  ==================  ============
Edge     Pins                                          Span                Layers
=======  ============================================  ==================  ============
West     clk_fs, clk_att                               y = 92.75, 91.21    M4
West     rst_fs_n, adc_data0, adc_data1, adc_ovr,      strip, 3.2 to 96.2  M4, M6
         att_word
East     lane_clk                                      y = 92.75           M4
East     lane0 to lane3 (iq and valid)                 strip, 3.2 to 96.2  M4, M6
North    clk_cfg, rst_cfg_n, cfg_*, test_mode,         middle channel,     M5, M7
         scan_en, scan_in, scan_out (102 pins)         244.5 to 254.9
=======  ============================================  ==================  ============

The 102 north pins take one of every two M5 and M7 tracks over the 10.368
um channel, which has 216 M5 tracks.

6 Power grid
============

The bands carry their own grid on M1, M2, M5 and M6, with supply pins on
M6. The top grid is given in the following table. Strap pairs alternate
VDD and VSS at half the pitch.

=====  ==========  =======  ======  ===================================================
Layer  Direction   Width    Pitch   Extent and connection
=====  ==========  =======  ======  ===================================================
M1     horizontal  0.018    0.54    strip rails
M2     horizontal  0.018    0.54    strip rails, vias to M5
M5     vertical    0.12     10.8    strip and over the SRAMs, vias to their M4 straps
M6     horizontal  0.288    10.8    strip
M7     vertical    0.544    10.8    whole core, vias to the bands' M6 pins and to M6
M8     horizontal  1.6      25.0    whole core
M9     vertical    1.6      50.0    whole core, one strap per bump column and rail
=====  ==========  =======  ======  ===================================================

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias a cut
pitch of 0.114 um, because the default via arrays break the kit's V6 and
V8 spacing rules.

The M9 straps lie at x = 36.396 + 50k (VDD) and 11.396 + 50k (VSS), for
k = 0 to 9. The bumps are taken at y = 29.92, 79.92 and 129.92 on each
strap, a 50 um pitch per rail, and are the feed points of the sign-off
drop analysis (30 for each rail). The positions follow from the die and
move with the band's real size.

7 Static drop
=============

The static drop budget of 3% of the supply is shared as 1.0% inside each
band and 2.0% in the top grid. The top's analysis loads each SRAM with
3 mW and each band with the power of its own sign-off run on the
sustained workload, because the bands carry most of the current through
M7 to M9. Each band draws its current through the M7 straps that cross
its M6 pins, ten pairs over a band, and each strap pair meets the M8
straps every 25 um.
