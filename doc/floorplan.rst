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

The picture shows the placed top of run T10 (Kandy-DDC runs, section 2),
drawn from its DEF. Standard cells are filled in orange, taps in grey, the
bands in blue and the SRAMs in green. The top was placed on the routed
views of band run B14, whose LEF blocks M1 to M6 over the whole outline.

Distances are in um. Steps in x are multiples of 0.432 um, which holds the
site (0.054), M3 (0.036) and M5 (0.048) pitches, so that the band pins meet
the top's tracks. Steps in y are multiples of the 0.27 um row.

2 Band outline
==============

Each band is sized from its synthesized cell area, scan flip-flops
included, at 58% utilization, with a 2:1 outline whose long edge faces
the strip and a margin of four rows (1.08 um) on every side. Every
flip-flop is counted at the area of SDFHx1, which replaces it after the
floorplan. The outline of run B5 is derived in the following table.

=============================  =============  ====================================
Quantity                       Value          Derivation
=============================  =============  ====================================
Synthesized cells              13,108         10,925 logic, 2,181 flip-flops, 2 gates
Synthesized area               1,926.09 um2   as mapped
Cell area with scan flops      2,085.06 um2   every flip-flop as SDFHx1
Core area                      3,593.24 um2   85.860 x 41.850, 155 rows
Starting utilization           58.0%          2,085.06 / 3,593.24
Outline                        88.020 x       core plus 1.08 on each side,
                               44.010         width 2 x height
=============================  =============  ====================================

The band's 233 signal pins lie on M3 along the south edge at a 0.324 um
pitch, in the order clk_fs, rst_n, sync, strobe, run, smp_data0,
smp_data1, smp_ovr, bus_*, coef_data[0] to coef_data[127], out_iq,
out_valid, test_mode, scan_en, scan_in and scan_out. The coef_data pins
span 32.544 to 73.710 um from the band's west edge.

The band views that the top reads are given in the following table.

==================  ====================================================
View                Content
==================  ====================================================
ddc_band.lef        outline, signal pins on M3, VDD and VSS pins on M6,
                    M1 to M6 blocked over the whole outline
ddc_band_SS.lib     functional mode, scan_en and test_mode held at 0,
ddc_band_TT.lib     without the port driver, one corner per session,
ddc_band_FF.lib     ideal clocks, placement parasitics
ddc_band.v          placed netlist
ddc_band.def        placed layout
==================  ====================================================

The Liberty views carry the band's port timing against clk_fs only. The
scan outputs are constant in func and have no arc, so the top's scan path
through a band is not timed on these views.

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
Corridor above the SRAMs        8.856       sample pipeline, register bus,
                                            band launch registers, clk_fs trunk
Strip                           95.04       352 rows
Gap to the bands                2.16        keeps the top row's rail off the
                                            band obstruction
==============================  ==========  =================================

Each SRAM stands upright, in MX or R180 only, with its pin edge facing the
band's coef_data pins so that no row wire crosses the macro. The coef_data
pins lie in the east half of the band, so the SRAMs stand at R180 (pins
east), with rd_out at the upper end of the pin edge, nearest the band. Each
SRAM starts 12.96 um into its band, and its pin edge lies 2.86 um west of
the lowest coef_data pin. The SRAM keep-outs are as follows:

* a hard placement blockage 1.08 um wide around every SRAM, and rows cut
  1.08 um from its edges,
* a soft blockage 4.32 um wide along the pin edge, which global placement
  leaves free for the hold buffers that the SRAM pins need (about five per
  input, from the kit's 50 ps hold requirement).

The units are placed along the data flow in three placement regions, given
in the following table. The bridge's band bus launch registers and the
sample pipeline are left free, so that each set settles under its band.

======  ==================================  =====================================
Region  Span (x by y)                       Units
======  ==================================  =====================================
West    5.2 to 16.1 by 2.2 to 97.2          ADC capture, AGC, attenuator registers
Middle  161.3 to 231.3 by 57.2 to 97.2      register port, bridge, top divider
East    347.4 to 387.4 by 2.2 to 97.2       output mux, lane registers
======  ==================================  =====================================

The west region ends 2 um short of the L1 SRAM, the middle region extends
30 um on each side of the middle channel over the upper 40 um of the
strip, and the east region is the last 40 um of the E6 band's span.

4 Die
=====

The die follows from the band row and the strip, as given in the
following table.

============================  ==========  ====================================
Quantity                      Value       Derivation
============================  ==========  ====================================
Band step                     98.064      first multiple of 0.432 at or above
                                          88.020 + 10 (227 steps)
Channel between bands         10.044      98.064 - 88.020
Band width on the grid        88.128      88.020 rounded up to 204 steps
Core width                    382.320     3 x 98.064 + 88.128
Band height on the grid       45.36       44.010 rounded up to 21 steps of 2.16
Core height                   142.56      95.04 + 2.16 + 45.36
Edge margin, east and west    5.184       12 steps
Edge margin, north and south  2.16        8 rows
Die                           392.688 x   core plus the edge margins
                              146.880
============================  ==========  ====================================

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
         scan_en, scan_in, scan_out (102 pins)         191.3 to 201.3
=======  ============================================  ==================  ============

The 102 north pins take one of every two M5 and M7 tracks over the 10.044
um channel, which has 209 M5 tracks.

6 Power grid
============

The bands carry their own grid on M1, M2, M5 and M6, with supply pins on
M6. The top grid is given in the following table. Below M8 the two rails
alternate at half the pitch. On M8 and M9 each rail's strap has its
partner of the other rail 1.6 um away (3.2 um centre to centre), VDD to
the south and west, which clears the 1.0 um spacing that the kit asks
between wide M8 and M9 wires.

=====  ==========  =======  ======  =========  ==============================================
Layer  Direction   Width    Pitch   Pattern    Extent and connection
=====  ==========  =======  ======  =========  ==============================================
M1     horizontal  0.018    0.54    rails      strip rails
M2     horizontal  0.018    0.54    rails      strip rails, vias to M5
M5     vertical    0.12     5.4     alternate  strip and over the SRAMs, vias to their M4
                                               straps
M6     horizontal  0.288    10.8    alternate  strip
M7     vertical    0.544    10.8    alternate  whole core, vias to the bands' M6 pins and
                                               to M6
M8     horizontal  1.6      12.5    pairs      whole core, a pair on every bump row
M9     vertical    1.6      25.0    pairs      whole core, a pair on every bump column
=====  ==========  =======  ======  =========  ==============================================

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias a cut
pitch of 0.114 um, because the default via arrays break the kit's V6 and
V8 spacing rules.

The bumps stand on one square grid of 25 um, centred on the die, with no
bump nearer than 10 um to an edge. On the 392.688 x 146.880 um die this
gives 15 columns from x = 21.344 and 6 rows from y = 10.940. The rails
alternate in a checkerboard with VDD at the south-west bump, so each rail
has 45 bumps. Inside the bump array no point is farther than 25 um from
a bump of either rail. The pitch is the 25 um column step of run T3, taken
in both directions. The checkerboard alone, at the 50 um row pitch and
bump count of run T3, already gave 1.67% (VDD) and 1.50% (VSS) in the
analysis of the top power record, section 2. The square grid nearly
doubles each rail's bumps and leaves room for later placements. Every bump column lies on an M9 pair and every bump row on
an M8 pair, so each bump lands on the M8 to M9 via array of its own rail,
1.6 um from the bump's centre in x and y. These crossings are the feed
points of the sign-off drop analysis, written from the floorplan DEF by
``make ddc_top-bumps``.

7 Static drop
=============

The requirements allow 3% of the 0.63 V supply from bump to cell, shared
as 0.5% inside each band and 2.5% in the top grid. The top's analysis
loads each band with the power of its own sign-off run on the sustained
workload (4.288 mW in band run B8), each SRAM with the 3 mW of the
sign-off limits added to its own figure, and the top's cells with their
power at SS. The grid is sized from the quantities in the
following table.

==============================  ============  =========================================
Quantity                        Value         Derivation
==============================  ============  =========================================
Power at SS                     36.3 mW       run T3: bands 4 x 4.288, SRAMs 4 x 3.9,
                                              top cells 3.6
Current per rail                57.6 mA       36.3 mW at 0.63 V
Top share of the drop           15.75 mV      2.5% of 0.63 V
Design target                   11.3 mV       1.8%, leaving 0.7% for placement changes
Bumps per rail                  45            15 x 6 grid, checkerboard
Mean current per bump           1.28 mA       57.6 / 45
West end of the strip           1.1 mW        ADC capture, AGC and the clk_fs root,
                                              x below 25 um
M8 or M9 strap                  0.25 ohm/um   0.401 ohm/sq over 1.6 um
M5 strap                        3.9 ohm/um    0.463 ohm/sq over 0.12 um
M2 rail                         46 ohm/um     0.832 ohm/sq over 0.018 um
==============================  ============  =========================================

Three features of the grid set the drop. First, a feed point that lies
on M9 between M8 crossings passes its current along the M9 strap to the
next M8 strap of its rail. In run T3 that run was 18.2 um for VDD and
5.7 um for VSS, at about 3 mA a bump, which is most of the gap between
the two rails' drop in that run. Bumps on the M8 to M9 crossings remove
it. Second, every cluster needs both rails near it. In run T3 the west
end lay under a VSS column, and its VDD current ran 25 um along M8 and M6
to the next VDD column. The strap pairs bring both rails to every M9
column and every M8 row, 25 um and 12.5 um apart. Third, the cell rails
carry each cell's current to the nearest M5 strap of its rail, through
an M2 to M5 via stack. At a 5.4 um M5 pitch no cell is more than 2.7 um
of M2 rail from a strap, which quarters the drop along the rail against
the 10.8 um pitch and halves the current of each via stack.

The drop expected from this grid, analysed with OpenROAD's
analyze_power_grid on the cells and power of run T3, and the drop that
sign-off measured on run T7 are given in the following table.

=====  ======================  ======================  =========================================
Rail   Expected (T3 cells)     Measured (T7)           Worst point in T7
=====  ======================  ======================  =========================================
VDD    1.26%, 7.9 mV           0.90%, 5.7 mV           u_band_l5 (245.322, 120.237)
VSS    1.07%, 6.7 mV           0.76%, 4.76 mV          clkbuf_leaf_17_clk_fs (16.47, 5.4)
=====  ======================  ======================  =========================================

Under the bands the top grid gives 5.2 to 5.7 mV (VDD) and 2.6 to 4.1 mV
(VSS) at the bands' M6 pins in run T7. The band's own drop (0.29% in
band run B8) adds to it, which gives at most 1.2% from bump to a band
cell.

8 Spare cells
=============

Each level carries groups of spare cells for a later metal-only change.
They are made by script after the first global placement (in the band
after scan stitching, at the top after chains 8 and 9 are stitched), and
are fixed on their grid points before the timing-driven placement, so
that every later stage places around them. Every spare name starts with
``spare_``, followed by the grid column and row, the kind and an index
(``spare_3_1_nand2_0``), and the tie net of a group is named
``spare_COLUMN_ROW_tie``. One group contains the cells in the following
table.

============  ======================  =====  ==========================================
Kind          Cell                    Count  Connections
============  ======================  =====  ==========================================
nand2         NAND2x1_ASAP7_75t_L     2      inputs tied, output open, dont_touch
nor2          NOR2x1_ASAP7_75t_L      2      inputs tied, output open, dont_touch
inv           INVx1_ASAP7_75t_L       2      input tied, output open, dont_touch
buf           BUFx2_ASAP7_75t_L       1      input tied, output open, dont_touch
aoi22         AOI22x1_ASAP7_75t_L     1      inputs tied, output open, dont_touch
xor2          XOR2x1_ASAP7_75t_L      1      inputs tied, output open, dont_touch
sdfh          SDFHx1_ASAP7_75t_L      1      CLK, D, SI and SE tied, QN open, on no chain
tielo         TIELOx1_ASAP7_75t_L     1      drives the 21 inputs of its group
============  ======================  =====  ==========================================

The cells are the x1 sizes (x2 for the buffer, the smallest there is),
which synthesis also maps to, so that a change can use a spare as it
would use a synthesized cell. They are of the first threshold flavour,
the flavour of the scan cell, because the scan cell is the only
flip-flop the flow places and its spare must match it, and because a
change that uses spares is most often a timing one. The flavour costs
about 59 nW of leakage a group at SS (mean over input states), against
9 nW in RVT, or about 4.3 uW for the whole die. One group is 4.59 um of
cells (1.24 um2), set out over two rows and centred on its grid point.

The spare flip-flop is not dont_touch, because a dont_touch flip-flop
stops the clock tree builder (ODB-0370). Its clock is tied low, so it is
on no clock net and no tree reaches it, and the timer lists its clock pin
as unclocked. The constraint checks of both levels take exactly those
pins off their findings. Repair leaves the tie nets alone, as they are
dont_touch, and says so once a stage (RSZ-9918).

The grid of each level is given in the following table.

=====  =======================================  ==========================  ======  =====
Level  Grid                                     Grid points (um)            Groups  Cells
=====  =======================================  ==========================  ======  =====
Band   4 by 4 over the core, at the             x 11.813, 33.278, 54.743,   16      176
       centre of each sixteenth                 76.208; y 6.311, 16.774,
                                                27.236, 37.699
Top    one line along the strip, 382.320        x 24.300 + 38.232 k         10      110
       split into 10 steps of 38.232, at        (k = 0 to 9); y 93.312
       the middle of the corridor between
       the SRAM keep-outs and the strip top
=====  =======================================  ==========================  ======  =====

The four bands hold 64 groups, so the die holds 74 groups and 814 spare
cells. The top's groups 4 and 5 lie in the middle placement region and
group 9 in the east region, where they are fixed cells inside the region
and belong to none. In the band the spares take 19.8 um2, or 0.55 points
of the placed utilization of 60.7%. The floorplan outline and the 58%
starting utilization are sized without them.

The spare check holds each level to the grid: every group and member
present, every cell centre within 3.0 um of its grid point, every input
on a net driven by the group's tie cell alone, every spare output open,
the spare flip-flop's SI and clock tied and its QN open, dont_touch on
every spare but the flip-flop, and every spare fixed. It also compares
each spare's cell, corner and orientation with the placement record of
the stage that made it (``reports/spares.rpt`` of each level), which
lists every spare by name, cell and position for the change. A DEF holds
no dont_touch flag, so on a DEF that item is left to the database of the
same stage. The make targets are given in the following table.

==============================  ===================================================
Target                          Runs
==============================  ===================================================
``band-spares-check``           the check on the placed band (CI)
``spares-check-cases``          the three bad inputs on the placed band (CI)
``band-spares-check-final``     the check on the band's final database and DEF
``ddc_top-spares-check``        the check on the placed top (CI)
``ddc_top-spares-check-cases``  the three bad inputs on the placed top (CI)
``ddc_top-spares-check-final``  the check on the top's final database and DEF
``ddc_top-check-scan``          chains 8 and 9 and the top scan flop count (CI)
``ddc_top-check-scan-case``     a spare flip-flop without its prefix (CI)
==============================  ===================================================

The bad inputs are a spare moved 10 um off its grid point, an AOI22
input of a spare left open, and a spare flip-flop stitched between two
neighbours of a chain. The band's floorplan check and the top's chain
check leave exactly the spare flip-flops out of their chain and scan
flop counts and give their number apart, so that a spare flip-flop
without its prefix fails as an unchained flop.

9 ddc16
=======

The 16-tap derivative keeps the rules of sections 2 to 8, and its sizes
follow from them afresh. Its band synthesizes to about 71% of the 2.0
band's cell area, and its SRAM, the fakeram_256x64 (16.72 x 42.0 um), is
half as tall as the 256 x 128 macro, so the band, the strip and the die
all shrink. Unlike release 2.x, the band outline counts the spare groups.

9.1 Band outline
----------------

The band is sized as in section 2, from its synthesized cell area with
every flip-flop counted as SDFHx1, at 58% starting utilization, 2:1 and
with four rows (1.08 um) of margin. The twelve spare groups of section
9.6 are added to the cell area (``OUTLINE_SPARES``), so the outline has
room for them from the start. At 58% the cell area asks for 2,621.7 um2
of core. Inside the margins of a 2:1 die that holds it, the core is
132.11 rows high, which rounds to 132, so the core starts at 58.1%. The
outline of run B25 is derived in the following table.

=============================  =============  ====================================
Quantity                       Value          Derivation
=============================  =============  ====================================
Synthesized cells              9,461          7,731 logic, 1,703 flip-flops, 27 gates
Synthesized area               1,381.6 um2    as mapped
Cell area with scan flops      1,505.7 um2    every flip-flop as SDFHx1
Spare groups                   14.9 um2       12 groups of 11 cells (section 8)
Cell area of the outline       1,520.6 um2    1,505.7 + 14.9
Core area                      2,617.4 um2    73.440 x 35.640, 132 rows
Starting utilization           58.1%          1,520.6 / 2,617.4
Outline                        75.600 x       core plus 1.08 on each side,
                               37.800         width 2 x height
=============================  =============  ====================================

The outline is 2,857.7 um2, which is the band's die area goal. The band's
169 signal pins lie on M3 along the south edge at a 0.396 um pitch, in
the order of section 2, with coef_data[0] to coef_data[63] from 39.312
to 64.278 um from the band's west edge. The band views are those of
section 2 under the name ``ddc16_band``.

9.2 Strip and die
-----------------

The strip holds the four SRAMs and every top cell, as in section 3. With
the 42.0 um SRAM the corridor above it sets the strip's height. Only M6
runs horizontally over an SRAM, so the nets that leave the west region
eastward pass either on M6 over the L1 SRAM or through the corridor.
The SRAM is half as tall as in release 2.x, so it has half as many M6
tracks over it. The strip height, the top of the west region and the
router's layer adjustment were chosen by global routing of the ddc16 top
in the trial runs given in the following table. Runs T21a to T21d used
the band's views ahead of power recovery, and the later runs the
recovered views.

=====  ==============================================  ==================================================
Run    Change                                          Global route
=====  ==============================================  ==================================================
T21a   strip of 200 rows, corridor 9.84 um             295 tracks over the adjusted capacity
T21b   216 rows, corridor 14.16 um                     25 tracks over
T21c   232 rows, corridor 18.48 um                     1 track over
T21d   240 rows, corridor 20.64 um                     no overflow, detailed route without violations
T21e   240 rows on the recovered band views            3 tracks over at the west region's north-east
                                                       corner
T21f   west region up to the L1 SRAM's top edge        no overflow
T21g   band outline with spares, band chains with      after the port buffers, 1 track over on one gcell
       tails (section 9.7)                             edge at the west end (x 8, y 48 um), at 0.25
T21    layer adjustment 0.20                           no overflow, detailed route with 0 violations
=====  ==============================================  ==================================================

Every overflow of runs T21a to T21c lay at the west end, where the west
region's eastbound nets meet the L1 SRAM, and 240 rows was the lowest
strip that routed. In run T21e, beside the short SRAM, the west region's
cells packed against its north-east corner, where the nets that leave
the region eastward meet the clk_fs trunk in the corridor. The west
region of the ddc16 top therefore ends at the L1 SRAM's top edge
(``WEST_REGION_TOP = sram``), which leaves the corridor's west end to the
trunk and to those nets. The 2.x top keeps its region up to the strip's
top.

The strip is two thirds as high as in release 2.x, and its west end
takes the 24 west pins, the ADC delay chains and the start of the clk_fs
trunk beside an SRAM half as tall. After the port buffers of run T21g,
global routing at the 2.x layer adjustment of 0.25 still ran one track
over there. The ddc16 top therefore routes with an adjustment of 0.20,
which gives the global router 80% of each signal layer's tracks instead
of 75%, and the 2.x top keeps 0.25.

The strip of 240 rows is given in the following table.

==============================  ==========  =================================
Item                            Height      Use
==============================  ==========  =================================
Rows under the SRAMs            2.16        taps, halo and the SRAM pin keep-out
SRAM                            42.00       coefficient rows
Corridor above the SRAMs        20.64       sample pipeline, register bus,
                                            band launch registers, clk_fs
                                            trunk, eastbound nets of the
                                            west end
Strip                           64.80       240 rows
Gap to the bands                2.16        keeps the top row's rail off the
                                            band obstruction
==============================  ==========  =================================

The macro placer sets each SRAM 0.024 um higher (y = 4.344 um), so the
placement summary of run T21 gives 20.616 um from the SRAM tops to the
strip top. The die follows from the band row and the strip, as given in
the following table.

============================  ==========  ====================================
Quantity                      Value       Derivation
============================  ==========  ====================================
Band step                     85.968      first multiple of 0.432 at or above
                                          75.600 + 10 (199 steps)
Channel between bands         10.368      85.968 - 75.600 (24 steps)
Band width on the grid        75.600      175 steps, no rounding needed
Core width                    333.504     3 x 85.968 + 75.600
Band height on the grid       38.88       37.800 rounded up to 18 steps of 2.16
Core height                   105.84      64.80 + 2.16 + 38.88
Edge margin, east and west    5.184       12 steps
Edge margin, north and south  2.16        8 rows
Die                           343.872 x   core plus the edge margins
                              110.160
============================  ==========  ====================================

The floorplan log of run T21 gives the same figures (die 343.872 x
110.160 um, strip 64.800 um, band step 85.968 um, channel 10.368 um). The
bands stand at y = 69.120 um, from x = 5.184 (L1), 91.152 (L2), 177.120
(L5) and 263.088 um (E6). The die is 37,881 um2, 34% less than the
57,678 um2 of release 2.x.

9.3 SRAMs and placement regions
-------------------------------

The coef_data pins lie in the east half of the band, so the SRAMs stand
at R180 with their pin edge east, as in section 3. Each SRAM starts at
the last grid step that leaves at least 2.592 um between its pin edge and
the lowest coef_data pin, 19.872 um into its band, and its pin edge lies
2.72 um west of that pin. The SRAMs stand 2.16 um above the bottom of the
core, with the keep-outs of section 3.

The placement regions of run T21, as its placement log gives them, are
given in the following table.

======  ==================================  =====  =====================================
Region  Span (x by y)                       Cells  Units
======  ==================================  =====  =====================================
West    5.2 to 23.1 by 2.2 to 46.3          503    ADC capture, AGC, attenuator registers
Middle  136.8 to 207.1 by 27.0 to 67.0      278    register port, bridge, top divider
East    305.7 to 338.7 by 2.2 to 67.0       20     output mux, lane registers
======  ==================================  =====  =====================================

The west region ends 2 um short of the L1 SRAM, which stands 19.872 um
into its band, so the region is 17.9 um wide against 10.9 um in release
2.x. It rises only to the SRAM's top edge (section 9.2). The middle
region extends 30 um on each side of the middle channel over the upper
40 um of the strip. The east region would be the last 40 um of the E6
band's span, but it starts no nearer than 6 um to the E6 SRAM's pin
edge (299.680 um), which sets it on ddc16 and leaves it 33.0 um wide.

9.4 Pins
--------

The pins are placed by the rules of section 5, as given in the following
table from the floorplan of run T21.

=======  ============================================  ===================  ============
Edge     Pins                                          Span                 Layers
=======  ============================================  ===================  ============
West     clk_fs, clk_att                               y = 56.652, 55.116   M4
West     rst_fs_n, adc_data0, adc_data1, adc_ovr,      strip, 3.2 to 66.0   M4, M6
         att_word (24 pins)
East     lane_clk                                      y = 56.652           M4
East     lane0 to lane3, iq and valid (20 pins)        strip, 3.2 to 66.0   M4, M6
North    clk_cfg, rst_cfg_n, cfg_*, test_mode,         middle channel,      M5, M7
         scan_en, scan_in, scan_out (104 pins)         166.752 to 177.120
=======  ============================================  ===================  ============

The clock pins sit in the middle of the corridor, where the clk_fs trunk
runs. The middle channel is 10.368 um wide, which holds 216 M5 tracks,
and the 104 north pins take 58 of them and 46 M7 tracks.

9.5 Power grid
--------------

The grid of section 6 is kept with its pitches, widths and strap pairs.
The bumps follow the rule of section 6, a 25 um square grid centred on
the die with no bump nearer than 10 um to an edge. On the 343.872 x
110.160 um die this gives 13 columns from x = 21.936 and 4 rows from
y = 17.580, which is 26 bumps a rail in the checkerboard. The floorplan
of run T21 places them so, with the M9 pairs from 15.152 um and the M8
pairs from 1.320 um into the core, so that every bump stands 1.6 um from
the M8 to M9 via array of its own rail. The expected drop on this grid
comes from the floorplan run's analysis and the measured drop from
sign-off on the routed top. Each is held to the shares of section 7.

9.6 Spare cells
---------------

The spare groups are those of section 8, at about the pitch of release
2.x. In the band they stand 18.36 by 11.88 um apart, against 21.5 by
10.5 um, and along the strip one stands about every 42 um. The grid of
each level, as the placement records of runs B25 and T21
(``reports/spares.rpt``) place the groups, is given in the following
table.

=====  =======================================  ==========================  ======  =====
Level  Grid                                     Grid points (um)            Groups  Cells
=====  =======================================  ==========================  ======  =====
Band   4 by 3 over the core, at the             x 10.260, 28.620, 46.980,   12      132
       centre of each twelfth                   65.340; y 7.020, 18.900,
                                                30.780
Top    one line along the strip, 333.504        x 26.028 + 41.688 k         8       88
       split into 8 steps of 41.688, at         (k = 0 to 7); y 57.192
       the middle of the corridor between
       the SRAM keep-outs and the strip top
=====  =======================================  ==========================  ======  =====

Each group of both records is centred in x on its grid point and takes
the row at the point and the row above. The four bands hold 48 groups,
so the die holds 56 groups and 616 spare cells. The top's groups 3 and 4
lie in the middle placement region and group 7 in the east region, where
they are fixed cells that belong to none. In the band the spares take
14.9 um2, or 0.57 points of the core, and they are part of the starting
58.1% (section 9.1). The placed band of run B25 stands at 60.4% with its
taps.

9.7 Scan chains
---------------

Each band keeps two chains, stitched by location as in release 2.x. In
run B25 they hold 852 and 851 flip-flops. The top has 1,379 flip-flops
(run T21), 1,128 of them on clk_fs and clk_q and 251 on clk_cfg. Stitched
as in release 2.x, chain 8 would hold all 1,128 and the band chains would
be 24% shorter, against the 10% of the longest by which chains 0 to 8
may differ (Kandy-DDC specification, section 13).

Each band chain k (0 to 7) therefore ends at the top with a tail of 30
top clk_fs flip-flops, which leave chain 8. The tail runs from the
band's scan_out pin through the 30 flip-flops nearest that pin to the
test_mode gate of scan_out[k]. With t flip-flops in each of the eight
tails, chain 8 holds 1,128 - 8t and the longer band chain 852 + t, which
meet at t = 30.7. The count must be even, because each scan flip-flop
gives QN only and an even tail keeps the band chain's polarity, so
t = 30. The scan ports and chain 9 are as in release 2.x.

The top flip-flops were first stitched as heads ahead of each band's
scan_in pin. The top's equivalence check, which holds scan_en at 0, then
found the eight band scan_in pins driven by registers instead of the
scan_in ports, and the sign-off configuration declares inserted scan
logic by port (``[[inserted]]``), where a macro pin cannot be named. A
tail leaves every band input as the RTL drives it, and all that it adds
lies behind the band's scan_out pin, on the path to a scan port.

The chains of ddc16 are given in the following table. Chains 0 to 8 lie
within 0.8% of each other (888 against 881).

===========  ==========================  ======================================  ===============
Chain        Ports                       Flip-flops                              ddc16
===========  ==========================  ======================================  ===============
0, 2, 4, 6   scan_in[k] to scan_out[k]   band chain 0 (852), then 30 top clk_fs  882 true
1, 3, 5, 7   scan_in[k] to scan_out[k]   band chain 1 (851), then 30 top clk_fs  881 inverted
8            scan_in[8] to scan_out[8]   top clk_fs and then clk_q               888 true
9            scan_in[9] to scan_out[9]   top clk_cfg                             251 inverted
===========  ==========================  ======================================  ===============

The top's chain check (``ddc_top-check-scan`` with PART=ddc16) walks
each band chain from its scan_in port straight into the band and from
the band's scan_out pin through its tail, walks chains 8 and 9, and
counts the 1,379 top scan flip-flops on them, with the 8 spare
flip-flops apart. On the placed top of run T21 it found tails of 30 on
chains 0 to 7 and chains 8 and 9 of 888 and 251 flip-flops. Its bad
input ``tail_bypassed``, band chain 0 wired past its tail, is refused
with 30 top flip-flops off the chains. The scan shift simulation and its
cut case (``check-scan-tail-case``) follow the tails in the same way.
