.. ===========================================================================
.. integration.rst : hand-off views and notes for chip integration
.. ===========================================================================

===========================
Kandy-DDC integration notes
===========================

1 Block
=======

Kandy-DDC is delivered as one hard block, ``ddc_top``, of 392.688 x
146.880 um. It contains four placements of the band partition
``ddc_band``, the four coefficient SRAMs (fakeram_256x128) and the top
logic. The chip sees only the top's ports. The block routes signals on M1
to M7 and carries its supplies on M8 and M9, with the supply pins on M9.
Its abstract blocks every layer from M1 to M9 over the whole outline, so
no chip wire may cross the block.

Each figure below names the run that gave it. Runs T10 (top) and B14
(band) are the layouts that one ``make signoff`` built from a clean
checkout at commit 87bb774, and their final DEFs are byte for byte those
of runs T9 and B13 (Kandy-DDC runs document). The corners of the timing views are given in the
following table.

======  ==========  =========  ===========
Corner  Process     Supply     Temperature
======  ==========  =========  ===========
SS      slow        0.63 V     100 C
TT      typical     0.70 V     25 C
FF      fast        0.77 V     0 C
======  ==========  =========  ===========

2 Hand-off views
================

2.1 Files
---------

``make handoff`` writes the views of both levels into ``build/handoff``,
one folder for each level. ``make signoff`` builds them as well. The files
of the top are given in the following table. The band folder holds the
same set under the name ``ddc_band``, without the clock reports, which
cover both levels.

==============================  ===================================================
File                            Content
==============================  ===================================================
``ddc_top.gds``                 layout, band GDS merged, SRAM cell empty
``ddc_top.lef``                 abstract with pins, supply pins and blockages
``ddc_top_SS.lib`` (TT, FF)     timing view, one corner a session
``ddc_top.v``                   final netlist
``ddc_top.spef``                parasitics of the final layout, for SS, TT and FF
``ddc_top_func.sdc``            functional constraints as applied to the layout
``ddc_top_shift.sdc``           scan shift constraints as applied to the layout
``clocks_SS.rpt`` (TT, FF)      skew, insertion delay and registers by clock
``MANIFEST.txt``                run, commit, corner and sha256 of every file
==============================  ===================================================

The hand-off reads the final layouts of the build folder as they stand and
never rebuilds them. It stops when a layout is missing, when the band
views are placement views, and when the top was not built on the band
views being handed off. The run names in the manifest are set for each
set of views by a variable of its own, ``HANDOFF_RUNS_1.0`` for the
views of release 1.0 that this section describes (``ddc_band=B14
ddc_top=T10``) and ``HANDOFF_RUNS_2.0`` for those of release 2.0
(``ddc_band=B23 ddc_top=T19``, section 11), the set that ``make handoff``
writes. The commit
is that of the checkout that wrote the hand-off, marked ``-dirty`` when it
had uncommitted changes.

2.2 Timing views
----------------

Each timing view is written from the final database with extracted wires
and propagated clocks, one corner in each session, because a second
corner loaded beside it would give the arcs the slow corner's
clock-to-output. The constraints are read without set_driving_cell,
because the view writer would add the driving cell's delay to each arc.
The arcs therefore start at the pin itself, and the chip's driver adds to
them.
The view holds test_mode at 0 and leaves scan_en free, so that it serves
both modes (section 7.3). The band's views are written by the band flow in
the same way and are taken over unchanged.

The top's view has no arc to clk_att or lane_clk, whose insertion delays
are given in section 4.2. att_word and the lanes therefore appear as
arcs from clk_fs, and the chip times them against their forwarded clocks
from the windows of section 3.1, not from these arcs. The view leaves out
the exceptions that name a -to or -through point, all of which lie inside
the block on no path from or to a port.

2.3 Constraints and parasitics
------------------------------

The two SDC files of each level hold the sign-off constraints of one mode
as the timer applied them to the final layout, with all three corners
loaded, and they need no script beside them. Each port budget that counts
from the mean clock arrival names as its reference pin the register
nearest that mean at all three corners. The reasons of the exceptions stand in the
committed constraints and are not repeated in these files.

Each level is handed off with one SPEF, which serves SS, TT and FF. ASAP7
has one set of extraction rules, with typical resistance and capacitance,
and the sign-off timing takes that set for the slow and the fast corner
alike (sign-off command, timing help, corners and parasitics). A level
therefore has one extraction, and its corners differ only by their
Liberty. The SPEF of each level is the extraction of its final stage,
which is the file the level's own final timing and the hand-off
constraints read at every corner. A chip flow that pairs a worst-RC
extraction with the slow corner gains no margin from it.

The band's view sessions extract the routed band again, one corner in
each session, and the values then move in the sixth digit on a few nets
with the corner's Liberty loaded beside the extraction. The B14 files of
SS and FF differ in 46 lines on 23 of the 17,774 nets, one of which only
numbers its nodes in another order, and no net's total capacitance or
resistance differs by more than 6.4 parts per million. The FF session's
file is the final stage's byte for byte. Each band Liberty view was
written on its own session's file. The hand-off compares those files with
the band's SPEF net by net and stops when any net's connections differ,
or its total, ground or coupling capacitance or its resistance differs by
more than 0.1%.

2.4 Layout
----------

The SRAM has no layout in the kit, so its cell in the top GDS is empty
and must be replaced by the memory's own layout before the chip's DRC and
LVS. The manifest check refuses a top GDS with any other empty cell or
without the band layout merged.

3 Pins and budgets
==================

3.1 Pins by edge
----------------

The pins of the T10 abstract, with the budgets of the locked sign-off
limits and the functional constraints, are given in the following table.
Every input is driven by BUFx4_ASAP7_75t_R and every output loads 10 fF.
Times are in ps.

=====  ==========================  ======  ========  ============  ===================================
Edge   Pins                        Layers  Clock     Budget        Counted from
=====  ==========================  ======  ========  ============  ===================================
West   clk_fs                      M4      master    \-            \-
West   rst_fs_n                    M4      async     none          \-
West   adc_data0, adc_data1,       M4, M6  clk_fs    100 min,      clk_fs at the pin
       adc_ovr                                       578 max
West   att_word                    M4, M6  clk_att   0 min,        clk_att at the pin
                                                     578 max
West   clk_att                     M4      clk_fs    forwarded     \-
East   lane_clk                    M4      clk_q     forwarded     \-
East   lane0_iq to lane3_iq,       M4, M6  lane_clk  0 min,        lane_clk at the pin
       lane0_valid to lane3_valid                    1,600 max
North  clk_cfg                     M5      master    \-            \-
North  rst_cfg_n                   M5      async     none          \-
North  cfg_req, cfg_we, cfg_addr,  M5, M7  clk_cfg   0 min,        mean clk_cfg register arrival
       cfg_wdata                                     4,000 max
North  cfg_ack, cfg_err,           M5, M7  clk_cfg   0 min,        mean clk_cfg register arrival
       cfg_rdata                                     4,000 max
North  test_mode, scan_en          M5, M7  static    shift only    mean clk_fs register arrival
North  scan_in, scan_out           M5, M7  clk_fs    shift only    mean clk_fs register arrival
=====  ==========================  ======  ========  ============  ===================================

The clk_fs and clk_att pins sit at y = 92.75 and 91.21 um and lane_clk at
y = 92.75 um. The other west pins lie between y = 78.2 and 95.4 um, the
other east pins between y = 94.0 and 96.2 um, and the 104 north pins over
the middle channel between x = 191.3 and 201.3 um. In shift every budget
is 4,000 ps in and out of the 10 ns test clock.

Every budget against a forwarded clock or against clk_fs at the pin is a
window at the block's pins. The chip must route each data group matched
to its clock between the block and the far device (ADC, attenuator
driver, correlator), because any mismatch comes out of the window. Inside
the block the resets and scan_in are bounded by one period of their clock
from the pin to the first register, and they have no hold relation.

3.2 ADC window
--------------

The ADC launches its samples on clk_fs, so the window is counted from
clk_fs at the pin. The 17 capture registers are ordinary sinks of the
top's clk_fs tree, and each data input carries a chain of delay cells
behind its port buffer (302 cells in all in run T10), sized by the flow
from the capture insertion at SS and FF and trimmed again on extracted
wires. The derivation is in the Kandy-DDC specification, section 9.1. The
window of run T10 is given in the following table, from the flat timing
of both levels and the clock report.

======================================  ==============  ==============
Figure (ps)                             SS              FF
======================================  ==============  ==============
Top clk_fs registers, capture included  270.0 to 328.2  165.7 to 208.0
ADC setup slack at the pin              +82.2           +216.7
ADC hold slack at the pin               +139.1          +83.7
======================================  ==============  ==============

Before the closure runs (run T3) the capture registers took an early tap,
and the window missed hold at the pin by 91.3 ps at SS and by 26.8 ps at
FF.

4 Clocks
========

4.1 Sources
-----------

The clocks seen at the pins are given in the following table.

==========  ==========================================  ===========  ===========================================
Clock       Source                                      Period (ps)  Use
==========  ==========================================  ===========  ===========================================
clk_fs      west pin, from the ADC                      888.889      samples, dividers, reset synchronizer
clk_cfg     north pin, asynchronous to clk_fs           10,000       register port
clk_att     clk_fs forwarded, one buffer shared with    888.889      attenuator word
            the att_word registers
lane_clk    top clk_q (clk_fs divided by 4) forwarded,  3,555.556    lanes to the correlator
            one buffer shared with the lane registers
==========  ==========================================  ===========  ===========================================

clk_fs must run whenever the block is powered, because the dividers count
through reset and both resets are taken synchronously. clk_cfg may stop
while rst_cfg_n is low. No lane_clk period is shorter than 3,556 ps,
including reset release and resync. clk_h (clk_fs divided by 2, bands
only) and the bands' clk_q stay inside the block.

4.2 Insertion delay
-------------------

The insertion delay from clk_fs at its pin, and for the register port
from clk_cfg at its pin, is given in the following table, as the earliest
and latest arrival at SS, TT and FF, with derates and without CRPR. The
register rows are from the clock report of run T10, which reads the
functional constraints with the BUFx4 driver on each clock input.
The forwarded pins are from the timing-view sessions of the T10
hand-off, without that driver.

===================================  ==============  ==============  ==============  =====
Sinks (ps)                           SS              TT              FF              Limit
===================================  ==============  ==============  ==============  =====
clk_fs, top registers                270.0 to 328.2  201.3 to 249.1  165.7 to 208.0  595
clk_fs, band registers               305.9 to 350.9  231.9 to 268.0  190.2 to 223.5  595
clk_h, band registers                446.7 to 456.5  337.6 to 347.4  276.4 to 288.6  714
clk_q, band registers                501.1 to 513.1  376.5 to 386.9  305.5 to 319.6  714
clk_q, top registers and SRAMs       519.8 to 576.9  385.7 to 435.0  314.0 to 359.6  714
clk_att at its pin                   315.1 to 359.7  240.9 to 274.5  201.6 to 229.5  \-
lane_clk at its pin                  505.1 to 575.4  375.4 to 426.3  305.6 to 346.4  \-
clk_cfg, top registers               146.1 to 159.4  107.2 to 117.9  86.3 to 95.8    \-
===================================  ==============  ==============  ==============  =====

The skew across the levels is 80.9 ps on clk_fs and 75.8 ps on clk_q at
SS, 66.7 and 58.6 ps at TT, and 57.8 and 54.1 ps at FF, against 100 ps,
and the skew within each level is at most 58.2 ps against 80 ps. The
251 clk_cfg registers (chain 9) lie in the top alone, and their skew is
13.4 ps at SS, 10.7 ps at TT and 9.5 ps at FF against the same 80 ps.
clk_cfg has no insertion limit. Every register of the report is counted
under the clock that reaches it in func, and at each corner no register
is left without a clock and none is reached by two.

4.3 Balancing
-------------

The block's trees are balanced inside it, and each budget at the
pins already counts their insertion delay. The integrator must balance
only the routes outside the block:

* clk_fs against adc_data0, adc_data1 and adc_ovr from the ADC,
* clk_att against att_word to the attenuator driver,
* lane_clk against each lane's iq and valid pins to the correlator.

The register port counts from the mean clk_cfg arrival at its registers.
A chip timing run on the block's Liberty includes that insertion delay,
so the register master needs no clock balanced to it beyond the 4,000 ps
budgets.

5 Reset and start-up
====================

5.1 Resets
----------

Both resets are asynchronous at the pins and enter through a two-stage
synchronizer. Because the ASAP7 scan flip-flops have no reset pin, both
are also asserted synchronously, so each clock must run while its reset
is low. The resets are given in the following table.

=========  ==============  ===================================  ===========================================================
Reset      Synchronized    Minimum low time                     Effect
=========  ==============  ===================================  ===========================================================
rst_fs_n   on clk_fs       2 clk_fs cycles (1.8 ns)             every clk_fs, clk_h and clk_q register, stretched to at
                                                                least 64 clk_fs cycles, bands stopped, SRAM contents kept
rst_cfg_n  on clk_cfg      2 clk_cfg cycles and 1 ns (21 ns),   register port only, the datapath runs on
                           so that two clk_cfg edges sample it
                           low
=========  ==============  ===================================  ===========================================================

While rst_fs_n holds the sample side in reset, the lanes carry 0,
att_word holds the manual word 32 and lane_clk keeps running. The effect
of each reset on accesses is given in the Kandy-DDC interface, section 5.

5.2 Start-up
------------

The normal sequence after power-up is:

1. Hold rst_fs_n and rst_cfg_n low for at least 100 ns with clk_fs and
   clk_cfg running, then release both.
2. Wait 34 clk_cfg cycles (340 ns) after rst_cfg_n rises, which covers
   the two synchronizer stages and the 32-cycle drain of the register
   port. Sample-side accesses are answered with cfg_err = 1 until the
   sample side leaves reset, 98 clk_fs cycles after rst_fs_n rises.
3. Load each band's coefficient sets through COEF_DATA0 to COEF_DATA3 and
   COEF_CMD. The SRAM contents are undefined after power-up.
4. Program FREQ, PHASE and the requantizer registers of each band, and
   write CMD.strobe, so that all bands start from their programmed phase
   in the same frame.
5. Set the AGC registers and AGC_CTRL.enable.
6. Write SET and RUN. Each band starts at a frame boundary, and its lane
   carries valid outputs from then on.

A coefficient set can be changed while a band runs by writing SET, which
takes effect at a frame boundary. To change the rows of a running band,
stop the band, write the rows and start it again.

5.3 Sync and resync
-------------------

The top and every band hold one clock divider each. At the release of
the sample-side reset the top raises sync for four clk_fs cycles, so all
five dividers start together and no lane_clk period is cut short. A
resync (CMD bit 0) raises sync for one cycle, timed to reach the
dividers as the top counter steps from 14 to 15, so the top clk_q,
lane_clk and the SRAM clocks keep their phase. A band that had slipped is realigned,
holds its divided-clock logic in reset for two clk_q cycles and sets
STATUS.slip. The NCO strobe (CMD bit 1) takes the same path and takes
effect at the start of a frame.

5.4 Register port
-----------------

The register port is a request and acknowledge slave on clk_cfg. An
access begins when cfg_req is high at a clk_cfg edge, with cfg_we,
cfg_addr (a 12-bit word address) and cfg_wdata stable while cfg_req is
high. The port answers with cfg_ack high for exactly one clk_cfg cycle,
with cfg_err and, for a read, cfg_rdata valid in that cycle. The master
lowers cfg_req in the cycle after it samples cfg_ack, and the port serves
one access at a time. The protocol, the error cases and the register map
are given in the Kandy-DDC interface, sections 3 to 6.

6 Power
=======

6.1 Supply pins
---------------

VDD and VSS leave on M9 as strap pairs, 1.6 um wide with 1.6 um between
the two rails of a pair, one pair every 25 um along the die, from the
bottom to the top of the core. Below them the top grid has M8 pairs every
12.5 um, M7 straps every 10.8 um that join the M6 supply pins of each
band, M6 straps every 10.8 um, M5 straps every 5.4 um and rails on M1 and
M2. The grid is given in the Kandy-DDC floorplan, section 6.

6.2 Feed points
---------------

The drop analysis feeds each rail at the chip's bumps, on one square
grid of 25 um centred on the die, no bump nearer than 10 um to an edge,
with the rails in a checkerboard and VDD at the south-west bump. That
gives 15 columns from x = 21.344 um and 6 rows from y = 10.940 um, and 45
bumps per rail. Each feed point is the M8 to M9 via array of its own rail
next to its bump, 1.6 um from the bump's centre. The chip's bumps must
keep this pitch and pattern, or the drop of section 6.3 no longer holds.

6.3 Power and drop
------------------

Power and static drop on the sustained workload at SS are given in the
following table. The drop is a share of the 0.63 V supply at SS. The
figures are from the sign-off runs of ``make signoff`` at commit 87bb774
(runs B14 and T10). The top's run loads each band with the power of the
band's own run and each SRAM with the figure of its model, so its power
and drop are estimates for the SRAM part (section 8).

==========  ============  ================  ================  =====
Level       Power (mW)    Drop VDD          Drop VSS          Limit
==========  ============  ================  ================  =====
ddc_band    4.314         0.22% (1.39 mV)   0.22% (1.37 mV)   0.5%
ddc_top     35.59, total  0.91% (5.7 mV)    0.77% (4.83 mV)   2.5%
==========  ============  ================  ================  =====

The static drop budget of 3% of the supply is shared as 0.5% inside each
band and 2.5% in the top's grid, so a band cell sees at most about 1.1%
from bump to cell. The top's worst VDD point lies in band L5's pins at
(245.3, 120.2) um and its worst VSS point at a clk_fs buffer at (36.6,
53.5) um.

7 Scan
======

7.1 Chains
----------

The block has ten scan chains from scan_in[k] to scan_out[k]. They are
given in the following table. Scan flip-flops have QN only, so a chain
may deliver its data inverted.

=====================  ================================  ======  ========  =====
Chain                  Flip-flops                        Length  Polarity  Run
=====================  ================================  ======  ========  =====
0, 2, 4, 6             first chain of L1, L2, L5, E6     1,091   inverted  B14
1, 3, 5, 7             second chain of L1, L2, L5, E6    1,090   true      B14
8                      top clk_fs and clk_q registers    1,192   true      T10
9                      top clk_cfg registers             251     inverted  T10
=====================  ================================  ======  ========  =====

A shift of 1,192 cycles fills every chain. Chain 9 is shorter by design,
because the clk_cfg registers keep a chain of their own, so that no chain
step crosses a functional clock domain. Its captured state leaves in the
first 251 cycles of a shift.

7.2 Modes
---------

The scan modes are given in the following table.

=========  =========  =======  ==========================================================
Mode       test_mode  scan_en  Operation
=========  =========  =======  ==========================================================
func       0          0        normal operation, scan_out held low
shift      1          1        clk_fs at 10 ns, every divided clock and the clk_cfg
                               registers on clk_fs through their bypass, clock gates open
capture    1          0        as shift with the flip-flops taking D, not constrained
=========  =========  =======  ==========================================================

The chip must hold test_mode low in operation. scan_en may toggle only
while test_mode is high.

7.3 Scan in the timing views
----------------------------

The band's timing view is one Liberty per corner for both modes, written
with test_mode at 0 and scan_en free, so that it carries the D and SI
checks and the scan_out arcs. The band's scan outputs leave through a
buffer, and the top gates them with test_mode. In shift the top holds
scan_en at 1 on the views' scan_en pins, and the timer warns that the
band's inner gating is unseen, which is expected for a view that serves
both modes. The top's own view is written the same way. It carries the
scan_in and scan_en checks, but the top holds scan_out low while
test_mode is 0, so it has no scan_out arc. Shift at the chip is timed
with the shift constraints on the netlist and SPEF.

8 Estimates from the SRAM model
===============================

The SRAM comes from the kit as an abstract and a single typical Liberty
view, with no layout. The results that rest on that model are given in
the following table. Each is an estimate until the memory's own views
replace it.

============================  ===============================================  ============
Result                        Basis                                            Status
============================  ===============================================  ============
SRAM path slack               typical model at every corner, with a 10% cell   estimate
                              derate (0.90 early, 1.10 late)
Hold at the SRAM inputs       the model's hold checks, repaired with buffers   estimate
SRAM clock pin arrival        the model's clock pin load (clk_q rows of        estimate
                              section 4.2)
SRAM power in the drop        3 mW for each SRAM, assumed (section 6.3)        estimate
SRAM DRC, LVS and density     empty cell, no layout in the kit                 not covered
============================  ===============================================  ============

9 Release 1.1
=============

Release 1.1 adds one register bit, CTRL.QINV (bit 1) of each band, which
inverts the Q sign of that band's valid lane outputs (Kandy-DDC
interface, section 4.3). It was added by ECO on the routed layouts of
release 1.0 (runs B14 and T10), and nothing changes at the block's pins.
What the integrator sees is given in the following table.

===========================  ==========================================================================
Item                         Release 1.1 against release 1.0
===========================  ==========================================================================
Pins, outline, abstract      unchanged: the top's DEF is the 1.0 DEF byte for byte, and the band's LEF
                             is unchanged
Register map                 CTRL bit 1 (QINV) reads back and acts; reset 0 with the band's registers
Software                     a driver that wrote 1 to bit 1 of CTRL under 1.0 now inverts Q
Write timing                 the new QINV holds from the lane output of the acknowledge's frame A, at
                             some counts from A - 1; blank reaches the lanes up to six frames later
                             (interface, section 3.3)
Scan                         band chain 0 (top chains 0, 2, 4, 6) is 1,093 long, inverted (1,091 in
                             1.0); chains 1, 3, 5, 7, 8 and 9 are unchanged
Timing and power             as release 1.0 within a few picoseconds and 0.1% (Kandy-DDC QINV ECO
                             record)
GDS                          the top's GDS is streamed again with the ECO band's GDS
===========================  ==========================================================================

The views of release 1.1 were built by ``make handoff`` at its commit
into ``build/handoff-1.1`` beside those of release 1.0, with a manifest
that names the ECO runs B15 (band) and T11 (top).

10 Release 1.2
==============

Release 1.2 lowers power on the routed layouts of release 1.1 (runs B15
and T11) by threshold-voltage swaps and downsizes of data cells with
setup slack, with no change of function, pins, placement, clock trees or
scan (Kandy-DDC specification, section 15). What the integrator sees is
given in the following table.

===========================  ==========================================================================
Item                         Release 1.2 against release 1.1
===========================  ==========================================================================
Pins, outline, abstract      unchanged: no cell added, removed or moved at either level, and the
                             band's LEF pins are those of 1.1
Function, register map       unchanged; the netlists are proved equal to the 1.1 synthesis
Band timing views            every arc between pins within 0.07 ps of 1.1 at SS, TT and FF; the clock
                             pin's minimum period follows the band's internal slack (846.4 to 868.5 ps
                             at SS, against the 888.9 ps period) and its minimum pulse width the
                             slower registers (up 15.4 ps to 107.6 ps at SS, against 444.4 ps high
                             and low)
Clocks                       skew and insertion of every domain within 0.1 ps of 1.1 at SS, TT, FF
Scan                         chains, lengths and polarities unchanged
Power at SS on the workload  band 4.318 to 4.242 mW (-1.75%), leakage 0.113 to 0.091 mW; top 35.60 to
                             35.28 mW (-0.89%), of which the top's own cells 2.702 to 2.688 mW; the
                             top's drop 0.91% to 0.89% (sign-off runs of ddc_band-power and ddc_top-power)
GDS                          both levels streamed again into folders of their own
===========================  ==========================================================================

The views of release 1.2 were built by ``make handoff`` at its commit
into ``build/handoff-1.2``, with a manifest that names the recovery runs
B16 (band) and T12 (top).

11 Release 2.0
==============

Release 2.0 is a respin of both levels from the RTL: the clocks of
register groups that hold their value through an enable are gated in the
RTL (Kandy-DDC specification, section 16), spare cells are placed for a
later metal-only change (section 12), QINV is built from the sources, and
the power recovery runs as each level's last flow stage. Pins, pin order,
port budgets, band outline, floorplan, macro placement and function are
those of release 1.x. What the integrator sees is given in the following
table, from the release run (runs B23 and T19).

===========================  ==========================================================================
Item                         Release 2.0 against release 1.2
===========================  ==========================================================================
Pins, outline, abstract      same ports, pins, pin order, band outline, floorplan, macro placement and
                             port budgets; the band's LEF has the 1.x outline and pins
Function, register map       unchanged, QINV included; every output of the top and of each band equal
                             at every clk_fs edge in all twelve testbench runs (gate identity check)
Views                        all new: GDS of both levels, the band's abstract, netlist, SPEF and
                             timing views at SS, TT and FF, the top's netlist and SPEF
Clocks                       skew and insertion within their limits at each level; across the levels
                             clk_fs 94.9 ps and clk_q 91.8 ps at SS against 100 ps; gated and free
                             registers of a clock within 5 ps of each other in mean
Scan                         band chain 0 (top chains 0, 2, 4, 6) 1,092 flip-flops, true; band chain
                             1 (1, 3, 5, 7) 1,091, inverted; chains 8 and 9 unchanged (1,192 true,
                             251 inverted); every gate is open in shift (SE on scan_en)
Power at SS on the workload  band 4.242 to 4.005 mW, top's own cells 2.688 to 2.110 mW, top
                             35.28 to 33.76 mW (sign-off runs of ddc_band and ddc_top)
Spare cells                  16 groups a band, 10 at the top, 814 cells in the die (section 12)
===========================  ==========================================================================

The views of release 2.0 are built by ``make handoff`` into
``build/handoff``, with a manifest that names runs B23 (band) and T19
(top), set by ``HANDOFF_RUNS_2.0``. Every view is new: the GDS, the band's abstract, netlist, SPEF and
timing views, and the top's. The band's LEF keeps the 1.x outline, pins
and pin order.

12 Spare cells
==============

Each band holds 16 spare groups on a 4 by 4 grid and the top 10 groups
along its strip above the SRAMs, 74 groups and 814 cells in the die. A
group is two NAND2, two NOR2, two inverters, a buffer, an AOI22, an XOR2
and a scan flip-flop, all of the LVT flavour at the smallest size, with a
TIELO cell holding every input. The outputs are open, the gates are
dont_touch, and the flip-flop has its clock, D, SI and SE tied low and is
on no chain (floorplan derivation, section 8). A metal-only change
reconnects a spare's inputs from its tie net to the logic it needs and
takes its output; the tie cell of the group stays for the inputs left
tied. Every band placement is unrotated (R0), so a band spare at (x, y)
lies at its placement's origin plus (x, y) in the top: L1 at (5.184,
99.360), L2 at (103.248, 99.360), L5 at (201.312, 99.360) and E6 at
(299.376, 99.360) um.

The spares of both levels by name, cell and lower-left corner in the
level's own coordinates (um) are given in the following tables, generated
by ``make spare-list`` from the placement records that the spare check
holds the final databases to.

.. include:: spare_list.rst

13 Release 2.1
==============

Release 2.1 adds STATUS.QRAIL to each band (Kandy-DDC interface, section
4.3) by a metal-only change on the release 2.0 band layout: 19 spare
cells of three groups are rewired, and no cell is added, removed, moved
or resized (Kandy-DDC specification, section 17). The top is release
2.0's, netlist, placement and every layer; STATUS is reached over the
existing band register bus. What the integrator sees is given in the
following table, from the release run (runs B24 and T20).

===========================  ==========================================================================
Item                         Release 2.1 against release 2.0
===========================  ==========================================================================
Function, register map       STATUS bit 1 (QRAIL, write 1 to clear) in each band; every other bit and
                             register unchanged
Pins, outline, abstract      same ports, pins, pin order, band outline and port budgets; the band's
                             LEF differs only in the obstructions that its new wires add on M1 to M4
Base layers                  unchanged in the band and at the top: the same cells in the same places,
                             fill included
Masks changed                band only: M1, V1, M2, V2, M3, V3 and M4; V4 and every layer from M5 up
                             keep the 2.0 shapes; at the top no layer changes
Views                        new band GDS, abstract, netlist, SPEF and timing views at SS, TT and FF;
                             the top's netlist, DEF and SPEF are T19's, and its GDS takes the new band
Scan                         band chain 0 (top chains 0, 2, 4, 6) 1,094 flip-flops, true; chain 1
                             and the top's chains 8 and 9 unchanged
Clocks                       band skew 68.2 ps on clk_fs at SS (68.3 in 2.0); across the levels clk_fs
                             95.0 ps and clk_q 91.6 ps at SS against 100 ps
Timing                       band setup at SS in func +18.3 ps (+24.4 in 2.0), hold at FF unchanged;
                             the top's sign-off figures unchanged
Power at SS on the workload  band 4.005 to 4.007 mW, top's own cells 2.110 mW, top 33.764 to
                             33.774 mW (sign-off runs of ddc_band-qrail and ddc_top-qrail)
Spare cells                  19 of the 176 spares of each band used, marked in the spare list
===========================  ==========================================================================

The views of release 2.1 are built by ``make handoff`` into
``build/handoff-2.1``, beside those of release 2.0 in ``build/handoff``,
with a manifest that names runs B24 (band) and T20 (top), set by
``HANDOFF_RUNS_2.1``. The spares that release 2.1 took are marked in
the spare list of section 12.

15 ddc16
========

Release 3.0 adds ddc16, the 16-tap derivative, as a hard block of its
own, ``ddc16_top``, beside the release 2.1 block, which is unchanged. It
contains four placements of the band partition ``ddc16_band``, four
fakeram_256x64 SRAMs and the top logic. Clocks, modes, port names, port
budgets and floorplan rules are those of release 2.1 (Kandy-DDC
specification, section 18). The figures below come from runs B25 (band)
and T21 (top). ``make PART=ddc16 handoff`` writes the views of section
2.1 under the part's module names into ``build/handoff-ddc16``, with a
manifest that names runs B25 and T21 (``HANDOFF_RUNS_3.0``).

15.1 Outline and pins
---------------------

The outlines are given in the following table, derived in the Kandy-DDC
floorplan, section 9.

====================  ==========================================================================
Item                  ddc16
====================  ==========================================================================
Top die               343.872 x 110.160 um (run T21)
Band outline          75.600 x 37.800 um (run B25), 169 signal pins on M3 along the south edge at
                      a 0.396 um pitch, coef_data[63:0] from 39.312 to 64.278 um from the band's
                      west edge
Band placements       L1, L2, L5 and E6 at x = 5.184, 91.152, 177.120 and 263.088 um, all at
                      y = 69.120 um and R0
Channels              10.368 um between bands
====================  ==========================================================================

The top's pins by edge are given in the following table. The ports and
their budgets are those of section 3 (Kandy-DDC interface, section 1),
and only their positions move with the smaller die.

=======  ============================================  =======================  ============
Edge     Pins                                          Span (um)                Layers
=======  ============================================  =======================  ============
West     clk_fs, clk_att                               y = 56.652, 55.116       M4
West     rst_fs_n, adc_data0, adc_data1, adc_ovr,      y from 3.2 to 66.0       M4, M6
         att_word (24 pins)
East     lane_clk                                      y = 56.652               M4
East     lane0 to lane3, iq and valid (20 pins)        y from 3.2 to 66.0       M4, M6
North    clk_cfg, rst_cfg_n, cfg_*, test_mode,         x from 166.752 to        M5, M7
         scan_en, scan_in, scan_out (104 pins)         177.120
=======  ============================================  =======================  ============

15.2 Memories
-------------

Each band reads its coefficient rows from one fakeram_256x64 of the
ASAP7 platform (16.72 x 42.0 um), which holds 64 sets of four 64-bit
rows. Each SRAM stands under its band at R180 with its pin edge east,
19.872 um into the band, at x = 25.056, 111.024, 196.992 and 282.960 um
and y = 4.344 um. Like the 256 x 128 macro it has an abstract and a
typical-only Liberty view and no layout, so every result of section 8
rests on its model in the same way and is an estimate, and its cell in
the top GDS is empty.

15.3 Register differences
-------------------------

The register map is that of release 2.1 apart from the ID register and
the coefficient staging words, whose differences are given in the
Kandy-DDC interface, section 8. ID reads 0x4B443136 ("KD16") on ddc16
against 0x4B444443 on release 2.x, and software tells the parts apart by
ID alone. A coefficient row is 64 bits in COEF_DATA0 and COEF_DATA1, and
COEF_DATA2 and COEF_DATA3 are held but never stored.

15.4 Power
----------

The power and static drop figures of ddc16 are those of the release
run's sign-off at SS on the workload, and they are entered from the
release 3.0 record. The goals are at most 3.70 mW for each band and at
most 2.45 mW for the top's own cells (Kandy-DDC specification, section
18.6), and the drop is held to the limits of section 6.3. Every top
figure that includes the SRAMs rests on their model (section 15.2). The
drop analysis feeds each rail at the bump grid of section 6.2, which on
this die gives 13 columns from x = 21.936 um and 4 rows from
y = 17.580 um, 26 bumps per rail.

15.5 Spare cells
----------------

Each band holds 12 spare groups on a 4 by 3 grid and the top 8 groups
along its strip above the SRAMs, 56 groups and 616 cells in the die. The
groups, their cells and their ties are those of section 12, and the
grid points are given in the Kandy-DDC floorplan, section 9.6. The spare
list of section 12 covers the 2.x part only. The ddc16 spares by name,
cell and lower-left corner stand in the placement records of the two
levels (``build/ddc16_band/reports/spares.rpt`` and
``build/ddc16_top/reports/spares.rpt``), which the spare check holds the
final databases to. A band spare at
(x, y) lies at its placement's origin plus (x, y) in the top, at the
origins of section 15.1.

15.6 Scan chains
----------------

The block has the ten scan ports of section 7. Each band chain ends in
the top with a tail of 30 top clk_fs flip-flops between the band's
scan_out pin and the test_mode gate of scan_out[k], which keeps chains 0
to 8 within 10% of each other. The chains are given in the following
table.

=====================  ========================================  ======  ========  ========
Chain                  Flip-flops                                Length  Polarity  Run
=====================  ========================================  ======  ========  ========
0, 2, 4, 6             first chain of L1, L2, L5, E6, then 30    882     true      B25, T21
                       top clk_fs registers
1, 3, 5, 7             second chain of L1, L2, L5, E6, then 30   881     inverted  B25, T21
                       top clk_fs registers
8                      top clk_fs and clk_q registers            888     true      T21
9                      top clk_cfg registers                     251     inverted  T21
=====================  ========================================  ======  ========  ========

A shift of 888 cycles fills every chain. The modes and the scan arcs of
the timing views are those of sections 7.2 and 7.3, and scan_out is low
in func.

16 Open items
=============

Both levels of release 2.0 end SIGNOFF PASS in one ``make signoff`` from
a clean checkout at commit eb660eb (release 2.0 record), and every own
check of the project passes on its layouts. The items that stay open for
the integrator are given in the following table.

============================  =========================================================================
Item                          State
============================  =========================================================================
SRAM model                    abstract and typical-only view, every SRAM figure is an estimate (section 8)
SRAM layout                   empty cell in the top GDS, to be replaced before chip DRC and LVS
Sampled DRC                   the sign-off deck ran on a drawn sample of windows, 36 of 45 at the band
                              and 120 of 600 at the top, and the markers of 14 rules that stock blocks
                              break too (64,305 at the top) were not judged
Electromigration              not judged, the kit gives no current limits
Dynamic drop                  not analysed, only static drop is signed off
============================  =========================================================================
