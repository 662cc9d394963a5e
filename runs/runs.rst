.. ===========================================================================
.. runs.rst : runs of both levels and their results
.. ===========================================================================

==============
Kandy-DDC runs
==============

1 Floorplan
===========

The band outline is derived from the synthesized cell area, with every
flip-flop counted as SDFHx1, at 58% starting utilization and a 2:1 aspect
with the long edge on the strip. The top is sized from the band outline,
the SRAMs and the 10 um channels. Both derivations, with the sizes of run
B5 and run T2, are given in the Kandy-DDC floorplan, sections 2 to 4.

2 Runs
======

Each band run was made with placement seed 1, and each top run on the
band views of the band run named. Slack is at SS with ideal clocks,
placement parasitics, the specification's uncertainties and 5% derates,
from the flow constraints. From run B5 on, these hold test_mode at 0 and
leave scan_en free at both levels. Runs B4, B5 and T2 were made at six
threads, and B5 and T2 were repeated with the same figures by ``make ci``
in clean clones at 6018b87 and 0d91d48. The results are given in the
following table.

====  =====  =======  =========  ==============  ==============  ==============  ==============  ========  =======  ===
Run   Level  Commit   Stage      clk_fs (ps)     clk_h (ps)      clk_q (ps)      Hold (ps)       Overflow  Area     DRC
====  =====  =======  =========  ==============  ==============  ==============  ==============  ========  =======  ===
B1    band   d8c8a90  placement  +60.7 / 0       +77.5 / 0       -81.1 / -594.9  -7.4 / -865.2   0.099     2,167.0  n/r
B2    band   6411ebc  placement  +70.7 / 0       +65.2 / 0       -26.3 / -73.6   +18.2 / 0       0.100     2,184.5  n/r
B3    band   53bb92a  placement  +31.0 / 0       +101.2 / 0      +35.1 / 0       +18.3 / 0       0.099     2,165.1  n/r
B4    band   32daffe  placement  +68.2 / 0       +98.0 / 0       -4.0 / -5.6     +18.2 / 0       0.099     2,158.3  n/r
B5    band   5c08d86  placement  +47.2 / 0       +90.0 / 0       +38.0 / 0       +18.3 / 0       0.100     2,162.5  n/r
T1    top    0c341fa  placement  +46.6 / 0       none            +281.5 / 0      n/r             n/r       1,047.7  n/r
T2    top    b47c779  placement  +22.6 / 0       none            +294.8 / 0      +40.5 / 0       0.093     1,442.0  n/r
B6    band   16aff2e  route      +70.6 / 0       +150.4 / 0      +58.9 / 0       +7.8 / 0        0         2,235.6  0
B7    band   1454acb  route      +50.9 / 0       +150.5 / 0      +44.4 / 0       +9.8 / 0        0         2,240.6  0
B8    band   bd7b62e  route      +54.4 / 0       +186.0 / 0      +84.2 / 0       +6.2 / 0        10        2,245.0  0
T3    top    aaf9c8e  route      +8.9 / 0        none            +24.0 / 0       +13.1 / 0       864       2,223.0  0
B9    band   d0ca67f  route      +76.9 / 0       +199.1 / 0      +106.1 / 0      +4.0 / 0        24        n/r      0
B10   band   d0ca67f  route      +74.5 / 0       +193.7 / 0      +100.5 / 0      -0.3 / -0.3     4         n/r      0
B11   band   d0ca67f  route      +42.0 / 0       +194.4 / 0      +108.7 / 0      +9.5 / 0        1         n/r      0
B13   band   24a4824  route      +42.7 / 0       +194.8 / 0      +108.9 / 0      +8.9 / 0        0         2,248.9  0
T4    top    9f45563  route      +13.8 / 0       none            +5.9 / 0        +8.8 / 0        719       n/r      0
T5    top    91e26b0  route      +87.4 / 0       none            +66.0 / 0       +13.2 / 0       0         1,266.6  0
T6    top    91e26b0  route      +27.9 / 0       none            +50.8 / 0       +12.6 / 0       39        n/r      0
T7    top    91e26b0  route      +53.3 / 0       none            +48.7 / 0       +13.0 / 0       109       n/r      0
T8    top    3094edd  route      +71.7 / 0       none            +56.5 / 0       +13.7 / 0       0         n/r      0
T9    top    1f5938e  route      +60.9 / 0       none            +16.5 / 0       +14.0 / 0       0         1,202.5  0
B14   band   87bb774  route      +42.7 / 0       +194.8 / 0      +108.9 / 0      +8.9 / 0        0         2,248.9  0
T10   top    87bb774  route      +60.9 / 0       none            +16.5 / 0       +14.0 / 0       0         1,202.5  0
B15   band   78ed1b7  ECO        +42.5 / 0       +195.8 / 0      +110.2 / 0      +8.9 / 0        0         2,250.4  0
T11   top    78ed1b7  retime     +60.9 / 0       none            +16.5 / 0       +14.0 / 0       0         1,202.5  0
B16   band   139eb1c  power      n/r             n/r             n/r             n/r             0         2,249.9  0
T12   top    139eb1c  power      n/r             n/r             n/r             n/r             0         1,202.5  0
B17   band   fede008  route      +49.6 / 0       +190.5 / 0      +39.8 / 0       +5.2 / 0        0         n/r      0
T13   top    fede008  route      +78.4 / 0       none            +15.6 / 0       +13.8 / 0       0         n/r      0
B18   band   71def60  route      +91.0 / 0       +177.9 / 0      +92.1 / 0       +9.4 / 0        0         n/r      0
T14   top    71def60  route      +77.6 / 0       none            +81.9 / 0       +12.1 / 0       0         n/r      0
B19   band   71def60  route      +91.0 / 0       +177.9 / 0      +92.1 / 0       +9.4 / 0        0         2,284.6  0
T15   top    71def60  route      +77.6 / 0       none            +81.9 / 0       +12.1 / 0       0         n/r      0
B20   band   4549ac9  route      +45.8 / 0       +172.5 / 0      +64.3 / 0       +8.9 / 0        0         2,281.4  0
T16   top    4549ac9  route      +77.6 / 0       none            +9.7 / 0        +10.4 / 0       0         1,254.3  0
B21   band   be61d96  route      +45.8 / 0       +172.5 / 0      +64.3 / 0       +8.9 / 0        0         2,281.4  0
T17   top    be61d96  route      +77.6 / 0       none            +17.7 / 0       +10.4 / 0       0         n/r      0
B22   band   08b6a3a  route      +45.8 / 0       +172.5 / 0      +64.3 / 0       +8.9 / 0        0         2,281.4  0
T18   top    08b6a3a  route      +77.6 / 0       none            +17.7 / 0       +10.4 / 0       0         1,254.1  0
B23   band   eb660eb  route      +45.8 / 0       +172.5 / 0      +64.3 / 0       +8.9 / 0        0         2,281.4  0
T19   top    eb660eb  route      +77.6 / 0       none            +17.7 / 0       +10.4 / 0       0         1,254.7  0
B24   band   d0b0fb6  ECO        +20.5 / 0       +66.7 / 0       +8.0 / 0        +8.9 / 0        0         2,281.4  0
T20   top    d0b0fb6  none       +77.6 / 0       none            +17.7 / 0       +10.4 / 0       0         1,254.7  0
B25   band   410807e  route      +35.0 / 0       +196.7 / 0      +28.1 / 0       +2.9 / 0        0         1,633.4  0
T21   top    410807e  route      +64.0 / 0       none            +25.0 / 0       +8.1 / 0        0         n/r      0
T22   top    852808a  route      +82.4 / 0       none            +58.5 / 0       +14.4 / 0       0         1,279.8  0
T23   top    852808a  none       +82.4 / 0       none            +58.5 / 0       +14.4 / 0       0         n/r      0
T24   top    852808a  route      +82.3 / 0       none            +45.0 / 0       +14.2 / 0       0         1,097.8  0
T25   top    97fff24  route      +77.8 / 0       none            +72.7 / 0       +13.7 / 0       0         n/r      0
T26   top    97fff24  route      +78.2 / 0       none            +113.9 / 0      +14.4 / 0       0         n/r      0
T27   top    75362cd  route      +66.1 / 0       none            +91.4 / 0       +13.7 / 0       0         1,196.8  0
T28   top    75362cd  none       +66.1 / 0       none            +91.4 / 0       +13.7 / 0       0         n/r      0
T29   top    d0f55a3  route      +45.4 / 0       none            +165.5 / 0      +14.0 / 0       0         n/r      0
T30   top    75362cd  route      +79.3 / 0       none            +81.9 / 0       +14.4 / 0       0         1,069.7  0
====  =====  =======  =========  ==============  ==============  ==============  ==============  ========  =======  ===

Setup figures are WNS / TNS per clock, hold is the worst clock's WNS /
TNS, overflow is that of the final global placement, and area is the
placed standard-cell area in um2 without taps. The top has no clk_h, and
its other clocks are given in the records below. T1 reported no hold or
overflow, and T2's hold figure is from its repeat at 0d91d48, whose
summary first gives hold. DRC is not run (n/r) on the placement runs.
Runs B6 and B7 are routed from the placement of B5, and B8 from its own.
Routed runs give setup at SS and hold at FF on extracted wires with
propagated clocks, the final global route's overflow in tracks, the
routed cell area, and the router's violation count as DRC. The routed
areas of B9 to B11 were not kept (n/r), and B12 was stopped in detailed
routing. The
targets at placement are -44 ps on clk_fs, -89 ps on clk_h and -178 ps on
clk_q, and every run from B3 on meets them.

3 Records
=========

Runs B1 to B3 placed the band with the derived outline, buffered its
ports (B2) and followed the RTL's clk_q run flags (B3). The causes and
fixes are recorded in the band placement record.

Run B4 repeated B3's flow on the band RTL of 32daffe, whose requantizer
threshold now resets to QTHR_INIT. The flow constraints still held
test_mode at 1, and clk_q missed by 4.0 ps on the requantizer's window
settings (start_threshold to threshold), a clk_fs to clk_q path with one
clk_fs period.

Run B5 takes the flow constraint rule of the specification, section 13:
test_mode held at 0 and scan_en free. Every divided clock now keeps its
own period in placement, and clk_q is met by 38.0 ps. The same run gave
the band views for the top. The before and after are in the band
placement record, section 6.

Run T1 placed the top on a stand-in band abstract of 114.48 x 57.24 um
(top RTL of 266dcbd). Its record is the top placement record, section 1.

Run T2 placed the top on the views of run B5, on a 392.688 x 146.880 um
die with 10.044 um channels. Every clock is positive: clk_att +122.1 ps,
lane_clk +1,635.5 ps and clk_cfg +4,666.1 ps beside the figures in the
table. The early sign-off runs of B5 and T2 both ended SIGNOFF PARTIAL.
The record is the top placement record, section 5.

Runs B6 to B8 took the band through the clock tree, routing and fill to
GDS, B6 and B7 from the placement of B5 and B8 from a new placement of
the band RTL of 58455c4. B6 failed sign-off on hold in shift (-113.8 ps at SS on 175
endpoints) and on the unbuffered scan outputs. B7 taps each divided
tree's bypass for shift, repairs hold on the shift constraints and
buffers the scan outputs, and passes every timing check of its sign-off
run. B8 repeats the flow of B7 on the new RTL; its final global route
runs 10 tracks over the adjusted capacity on 10 gcell edges, all with
free tracks, and the router ends with no violation. The record is the
band routing record. The whole sign-off run of B8 ended SIGNOFF FAIL on
two stale pending rows (power and drop passed, 4.288 mW and 0.29%), with
gate simulation and mutants open on testbench causes.

Run T3 took the top on the routed views of B8 through the clock tree,
routing, repair on the routed database, fill and GDS. Every clock meets
setup and hold at SS and FF in the flow and in the flat timing of both
levels, which found no unconstrained endpoint. The clock report misses
the 100 ps skew across the levels on clk_fs (124.3 ps at SS) and clk_q
(173.2 ps at SS, 100.3 ps at FF), and the ADC window against clk_fs at the
pin misses hold by 91.3 ps at SS. The overflow is the final global route's
count of tracks over the adjusted capacity, none of them short of real
tracks. The record is the top routing record.

Run T4 took T3's flow onto the views of band run B13, which carry setup
and hold checks on scan_en and the scan_out arcs. It first stopped at the
clock tree, because the flow left scan_en without a delay, and then at the
shift repair on the timer's warning about the band views' held scan_en
pins. With both mended (commit 9f45563) it reached the GDS, and the
sign-off command's slack, electrical, constraint and clock checks passed
on it. Its overflow shows that the repair buffers were still in place.

Run T5 repeats T3's flow on the top RTL of 91e26b0 and the views of B8,
with the clk_cfg flops in a scan chain of their own (chain 9), the
router's crosstalk repair turned off and a placement density of 0.35. The top then routes
9,587 cells in 1,266.6 um2, against T3's 19,681 in 2,223.0, and no global
route exceeds the adjusted capacity. The record is the top repair record.
Only the slack, electrical, constraint and crossing checks of the sign-off
were run on it.

Runs T6 and T7 were made beside T5 on the same RTL and band views, each
with one change. T6 put the ADC capture registers back on the clk_fs
tree with a designed delay on their inputs and added the routed skew
stage, and met the clock report at SS, TT and FF and the ADC window at
the pin (top clocks record). T7 replaced the supply grid and bumps and
read 0.90% and 0.76% of drop (top power record). Both kept the repair
buffers of T3's flow, hence their overflow.

Run T8 joined T5 and T7 on the views of B13. Every global route ended
one track over at the middle region's west edge, where the register
port, its port buffers and the bridge's AGC settings packed. With the AGC
settings freed from the region and a routability-driven placement that
also places the port buffers (commit 3094edd) no route exceeded the
adjusted capacity. Sign-off's slack check then failed on 130 hold
buffers over the slew limit, which the ECO stages now repair (T8b).

The whole sign-off of the band was repeated on the layout of run B8 at
commit 5f48581, after the testbench and pending-list fixes, and ended
SIGNOFF PASS. The record is the Kandy-DDC band sign-off record.

Runs B9 to B13 take the band RTL of 3123c24, whose frame_ok takes its
reset at odd divider steps only, and the band views with the scan_out
arcs. They also bring the global route before detailed routing to no
overflow. B10 and B11 differ from B9 only in their placement settings,
which the band closure record gives with the causes, and B13 signed off
with SIGNOFF PASS. The record is the band closure record.

Run T9 joined T6 to T8 on the views of B13: the clock balance and ADC
stages of T6, the grid of T7 and the placement and repair of T5 and T8.
Sign-off's slack, electrical, clocks, sdc, constrained, exceptions and
crossings checks passed on it, and so did the clock report at SS, TT and
FF and the flat timing of both levels.

Runs B14 and T10 are the layouts of one ``make signoff`` from a clean
checkout at commit 87bb774, and their final DEFs are byte for byte those
of B13 and T9. Both levels ended SIGNOFF PASS there, with every own check
passing. An earlier such run at 0761ef2 had ended both levels SIGNOFF
PASS on the same layouts and stopped in the hand-off. The record is the
release record.

The reroute after an edit on the routed top stood twice, in the repair
stages (5_shift, 5_eco) and in the skew stage (5_skew). It now stands once
in ``flow/common/reroute.tcl``, which the band's ECO stages use too, and
5_skew gains the global-route overflow check, which none of its rounds in
T10 had met. The top was rebuilt from synthesis after the change (2
minutes 46 seconds at four threads), and its ``6_final.def`` was T10's
byte for byte, as were every stage DEF, ``6_final.v`` and
``6_final.spef``. The band flow reads none of the changed files, so its
content stamps did not change and ``11_final.def`` stayed B14's. The
clean ``make signoff`` of release 1.1 rebuilt both again from the
committed files.

Run B15 is the QINV ECO of release 1.1 on the routed database of B14, and
T11 is the top of T10 timed again on the views of B15, which missed
nothing, so its DEF is T10's byte for byte and only its GDS was streamed
again with the ECO band's. The row of B15 gives the ECO's final stage
report and the cell area of sign-off. Both are layouts of one ``make
signoff`` from a clean checkout at 78ed1b7. The record is the QINV ECO
record.

Run B16 is the power recovery of release 1.2 on the routed database of
B15, and T12 is the top of T11 timed again on the views of B16, which
kept its DEF, and then recovered in the same way. Their rows give no
slack by clock: the recovery stage times the whole design with extracted
wires in func and shift at SS and FF, and its figures (setup at SS in
func +20.4 ps at the band and +16.5 ps at the top, hold at FF +9.0 ps
func and +7.1 ps shift at the band, +14.0 ps and +13.2 ps at the top)
and sign-off's are given in the power recovery record. The area is
sign-off's. Both are layouts of one ``make signoff`` from a clean
checkout at 139eb1c.

Runs B17 to B23 and T13 to T19 are the release 2.0 respin, with register
clock gates and spare cells, from the RTL of release 2.0. Their rows give
the flow's timing of the routed and filled database (``11_final``,
``6_final``), before the power recovery stage, which times the whole
design and writes the final databases (``12_power``, ``7_power``); the
area is sign-off's where sign-off ran. B19 and T15 are B18 and T14 made
again from a clean checkout, B20 carries the halfband pairs as registers
of their own, and B21 to B23 are B20 made again, since the band's files
did not change after it. T19 differs from T18 in the top's clock balance
alone. The record is the release 2.0 respin record,
and the release run's sign-off is in the release 2.0 record.

Run B24 is the QRAIL ECO of release 2.1, in metal only on the final
database of B23, and T20 is the top of T19, unchanged, signed off again
on the views of B24. The row of B24 gives the ECO's final stage, timed
on its own extraction with the flow constraints, and that of T20 repeats
T19's, since its database is T19's. Both are layouts of the ``make
signoff`` from a clean checkout at d0b0fb6 (an earlier build at 87a38ad
and 7e34e0e gave the same DEFs); the record is the QRAIL ECO record, and
the sign-off runs are in the release 2.1 record.

Runs B25 and T21 are the first layouts of the 16-tap derivative ddc16,
from its RTL with ``PART=ddc16``. Their rows give the flow's timing of
``11_final`` and ``6_final``, before the power recovery, and B25's area
is sign-off's. T21 has no sign-off run. The record is the ddc16 layout
record, and the trial runs T21a to T21g are given in the Kandy-DDC
floorplan, section 9.2.

Runs T22 to T24 are the tops with the register port mends, on the
unchanged bands: T22 is ddc_top on B23 (the 2.0 configuration), T23 is
T22 streamed with B24 and judged on its views (2.1), and T24 is
ddc16_top on B25. Their rows give ``6_final`` before the power recovery,
from the ``make signoff`` of a clean checkout at 852808a, whose DEFs
equal those of the first builds at b04b45a (T22) and 047132c (T24). Run
T22a at 047132c stopped at global route, one track over on one gcell
edge at a layer adjustment of 0.25. The record is the register port
mends record.

Runs T25 to T30 are the same tops with the flow's own three-level clk_q
tree in place of the tree builder's: T25 (ddc_top) and T26 (ddc16_top)
with the scripts of 97fff24, T27 (ddc_top on B23) and T29 (ddc16_top)
with the divider's inverter swapped, as at d0f55a3 but with the divider
lead still 76 ps, and T30 (ddc16_top) with the scripts of d0f55a3 and
its lead of 66 ps, with which T27 came out the same. T28 is T27 streamed with B24 and judged on
its views (2.1). T25, T26, T27 and T29 were first built on the sources
of 852808a with those scripts; the ``make signoff`` of a clean checkout
at 75362cd rebuilt T27 and T30 with the DEF sums of their first builds,
and their rows are from that run. The rows give ``6_final`` before the
power recovery, with hold the worse of clk_fs and clk_q at FF. The
record is the register port mends record.
