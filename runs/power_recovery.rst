.. ===========================================================================
.. power_recovery.rst : record of the release 1.2 power recovery, runs B16 and T12
.. ===========================================================================

===============================
Kandy-DDC power recovery record
===============================

1 Change
========

Release 1.2 turns setup slack into lower power on the routed layouts of
release 1.1 (Kandy-DDC specification, section 15). Run B16 is the band's
recovery stage on the routed database of B15, and run T12 is the top of
T11, timed again on the views of B16 and then recovered in the same way.
Function, RTL, clock trees, placement, port timing and scan stay as they
are. The figures below come from the ``make signoff`` run named in the
release 1.2 record unless a section names another run.

2 Breakdown
===========

The breakdown is power on the sustained workload's activity, as sign-off
computes it: the pin activity is that of sign-off's own power check on
the 1.1 configurations (``ddc_band-qinv``, ``ddc_top-qinv``), run alone
into a folder of its own, and the wires are sign-off's extraction of the
1.1 layouts. ``scripts/power_breakdown.py`` splits it by class, unit and
threshold voltage from per-instance power tables at SS, TT and FF
(``flow/common/power_table.tcl``). The register clock pin figure is the
registers' power with only their clock pins toggling, leakage apart.
The tables are generated (``make power-record``) and included as written.

.. include:: power_breakdown_ddc_band.rst

.. include:: power_breakdown_ddc_top.rst

At SS the band draws 4.318 mW. The top's 35.60 mW is four bands at
17.27 mW, four SRAMs at 15.63 mW and the top's own cells at 2.70 mW. Each
SRAM's 3.91 mW is its Liberty figure (0.91 mW) plus the 3.0 mW that the
top's limits add for it (``power.macro_mw``), so the model figures of the
SRAMs and the top's own cells carry 18.33 mW together, and the plan's
15.6 + 3.6 mW split over-counted the top's cells by 0.9 mW.

The clock network and the registers' clock pins are 47% of the band's
power at SS, and the registers' clock pins are 43% of the top's own
cells. Leakage is 2.6% of the band at SS and 0.26% at TT; the swaps of
section 3 save mostly the registers' internal power, since an RVT
flip-flop's clock pin takes less energy than an LVT one.

3 What can be recovered, and the goals
======================================

This section was written from the tables of section 2 and the start
timing of the stage, before the stage chose any change.

The cells that the stage may change are the candidates of section 2
less those that its acceptance rules hold (specification, section 15):
the cells within 3 ps of the worst hold of any mode and corner, the cells
on their data nets, the registers on the clock nets of the registers that
launch those paths, and the registers of the clocks that the port budgets
count from. The last rule holds 689 clk_fs registers of the band and 624
clk_fs and clk_cfg registers of the top: a first trial that let them
change took the band's worst hold in func at FF, a clk_fs port path whose
budget counts from the mean clk_fs register arrival, from 8.995 to
8.946 ps (stage timing), under the 1.1 figure that it must keep.

The recoverable figures are given in the following table, in mW at SS,
each from a what-if table of all the named changes at once with timing
left aside.

=========================================  ========  ========
Changes                                    Band      Top cells
=========================================  ========  ========
Every candidate one Vt slower              0.280     0.130
Every candidate gate at its narrowest      0.012     0.015
Every change on the cells the stage may    0.0921    0.0234
change (the recoverable figure)
=========================================  ========  ========

The band's 5% aim, 4.10 mW, needs 0.218 mW, and the top's cells' 5%
needs 0.135 mW; both lie above what the stage may recover. The goals are
therefore 80% of the recoverable figure: at most 4.2442 mW for the band
(4.3179 less 0.0737) and at most 2.6836 mW for the top's own cells
(2.7023 less 0.0187), with the top's total following the bands. The
nets rerouted are bounded by the nets of the downsize candidates that
the stage may change: 880 nets (535 candidates) in the band and 1,828
(1,136) at the top.

The registers that hold their value through an enable draw clock pin
power at every edge: 0.361 mW on clk_fs and 0.042 mW on clk_h in the band,
and 0.546 mW on clk_fs, 0.050 mW on clk_q and 0.021 mW on clk_cfg at the
top, about 2.2 mW for the whole block at SS. Only clock gates in the RTL,
and a new tree, recover it; that is an estimate for a later release and
is not worked on here.

4 Band stage
============

The stage's acceptance log (``build/power/ddc_band/reports/acceptance.log``)
gives the start's timing, the cells left out and each batch, timed in one
session for each mode and corner on the stage's own extraction. Its
figures (ps) are given in the following table.

=====================  ==================  ==================  ==================
Session                Start (B15)         Swaps               Downsizes
=====================  ==================  ==================  ==================
func SS setup / hold   +42.529 / +21.926   +20.377 / +21.970   +20.433 / +21.973
func FF hold           +8.995              +8.995              +9.030
shift SS hold          +17.917             +17.917             +17.923
shift FF hold          +7.106              +7.106              +7.112
=====================  ==================  ==================  ==================

The choice at SS in func took 1,469 of the 2,025 changes whose cells had
slack above the 20 ps guard. The swaps were accepted in the first round:
874 gates from LVT to RVT, 342 from SLVT to LVT and 167 clk_h and clk_q
registers from LVT to RVT, with no wire changed. The first round of 89
downsizes (163 nets rerouted) took the worst hold in func at FF to
-3.0 ps; the 58 changed cells near the missed paths were taken out, and
the second round of 31 downsizes (30 RVT gates and one LVT gate, 89 nets
rerouted) was accepted. No slew, capacitance or fanout violator appeared.

The sign-off figures of B15 (``ddc_band-qinv``) and B16
(``ddc_band-power``) are given in the following table, in ps unless
stated.

=============================  ===============  ===============
Figure                         B15              B16
=============================  ===============  ===============
Setup / hold, func, SS         +47.0 / +21.4    +26.1 / +21.4
Setup / hold, func, TT         +272.6 / +13.7   +262.1 / +13.7
Setup / hold, func, FF         +308.2 / +9.5    +308.1 / +9.5
Setup / hold, shift, SS        +4495.5 / +16.5  +4495.8 / +16.5
Setup / hold, shift, TT        +4555.7 / +10.7  +4557.0 / +10.7
Setup / hold, shift, FF        +4592.0 / +7.4   +4591.0 / +7.4
TNS, every mode and corner     0                0
Power on the workload, SS      4.3179 mW        4.2422 mW
Internal power, SS             2.7526 mW        2.7061 mW
Switching power, SS            1.4524 mW        1.4449 mW
Leakage, SS                    0.1129 mW        0.0912 mW
Static drop, worst supply      0.221%           0.216%
Skew within the band           37.8             37.8
Mean clk_q arrival, SS         311.9            311.8
Cells added / removed / moved  \-               0 / 0 / 0
Cells resized                  \-               1,411
Nets rerouted                  \-               85
=============================  ===============  ===============

Power at SS fell by 0.0757 mW (1.75%), of which 0.0217 mW is leakage
(19% of the band's leakage) and 0.0465 mW internal power, under the goal
of 4.2442 mW. Hold is 1.1's in every mode and corner to the femtosecond
(func at FF +9.493 ps both) or above it (shift at FF +7.406 ps against
+7.398 ps). Sign-off counts 85 nets rerouted where the stage rerouted 89:
four kept their wires. The frozen check found ports, pins, their order,
the outline, the clock tree and every cell's place unchanged, and only
sizes and threshold voltages changed in the logic.

Sign-off computes power at SS only. At TT and FF the power tables of
the start and of the result on the stage's own extraction (``make
power-all``, ``after/``) give the band 5.2065 to 5.1653 mW at TT (-0.79%)
and 6.8352 to 6.7739 mW at FF (-0.90%), with leakage from 0.0133 to
0.0101 mW and from 0.0081 to 0.0061 mW; at SS the same tables give 4.3542
to 4.2783 mW, 0.036 mW above sign-off's figures, since the stage's
extraction is not sign-off's.


The views of B16 against those of B15 (``reports/arcs_SS.rpt`` and the
TT and FF reports): every one of the 463 arcs between pins moved by at
most 0.06 ps at SS and TT and 0.07 ps at FF. The clock pin's minimum
period, the period less the band's worst internal setup slack, which the
recovery spent, rose by 22.1 ps to 868.5 ps at SS (19.1 ps to 613.6 ps at
TT, 11.3 ps to 475.8 ps at FF), against its bound of 878.9 ps, the period
less the setup floor. Its minimum pulse width, set by the RVT registers,
rose by 15.4 ps to 107.6 ps at SS (the largest value of its tables; 76.4
ps at TT, 64.6 ps at FF), against its bound of 434.4 ps, half the period
less the setup floor.

The layout picture ``doc/images/ddc_band_power.png`` shows the routed band
with the outline of every changed cell.

.. image:: ../doc/images/ddc_band_power.png
   :width: 90%


5 Top
=====

The top of T11, timed in one session a mode on the views of B16,
met setup and hold at SS and FF in both modes, so its DEF stayed that of
T11 byte for byte before its own recovery. The acceptance figures (ps)
are given in the following table.

=====================  ==================  ==================
Session                Start (T11)         Swaps
=====================  ==================  ==================
func SS setup / hold   +16.497 / +30.738   +16.497 / +30.738
func FF hold           +14.024             +14.024
shift SS hold          +30.738             +30.738
shift FF hold          +13.174             +13.174
=====================  ==================  ==================

The top's worst setup path lies under the 20 ps guard, so its slack was
the guard there and no change took it lower. The choice took 932
changes; the 457 swaps (218 gates from LVT to RVT, 239 from SLVT to LVT,
no register) were accepted in the first round. The downsizes were
refused in all three rounds: the first (484 cells, 606 nets rerouted)
took the worst hold in func at FF from +14.024 to +8.097 ps, the second
(358 cells) from +30.738 to +30.705 ps at SS and +14.024 to +14.002 ps
at FF with no changed cell on or beside the missed paths, and the third
(29 cells, after the 330 downsized cells within 5 um of a hold-critical
cell were taken out) from +30.738 to +30.737 ps and +14.024 to
+14.023 ps. The stage therefore keeps the swaps alone, with no wire
changed.

The sign-off figures of T11 (``ddc_top-qinv``) and T12
(``ddc_top-power``) are given in the following table, in ps unless
stated.

=============================  ===============  ===============
Figure                         T11              T12
=============================  ===============  ===============
Setup / hold, func, SS         +22.2 / +30.1    +22.2 / +30.1
Setup / hold, func, TT         +162.2 / +18.8   +162.2 / +18.8
Setup / hold, func, FF         +196.5 / +13.6   +196.5 / +13.6
Setup / hold, shift, SS        +4718.6 / +30.1  +4718.6 / +30.1
Setup / hold, shift, TT        +5041.3 / +18.8  +5041.3 / +18.8
Setup / hold, shift, FF        +5218.5 / +6.7   +5218.5 / +6.7
TNS, every mode and corner     0                0
Power on the workload, SS      35.6015 mW       35.2842 mW
Top's own cells, SS            2.7023 mW        2.6875 mW
Bands and SRAMs, SS            32.8992 mW       32.5966 mW
Leakage, SS (own cells and     0.5979 mW        0.5839 mW
SRAM models)
Static drop, worst supply      0.906%           0.891%
Clock skew, sign-off           146.6            146.6
Cells added / removed / moved  \-               0 / 0 / 0
Cells resized                  \-               457
Nets rerouted                  \-               0
=============================  ===============  ===============

Every slack of T12 equals T11's to the femtosecond: the swapped cells lie
off the worst paths of each mode and corner. The top's total fell by
0.3173 mW (0.89%), 0.3026 mW of it from the four B16 bands and 0.0148 mW
from the top's own cells (0.55%), whose leakage fell from 0.0823 to
0.0682 mW. The configuration ends SIGNOFF OPEN: its 29 other checks
pass, and the goal on the top's own cells, 2.6836 mW, is missed by
0.0039 mW and listed in ``signoff/pending`` (section 6).

At TT and FF the stage's power tables give the top's own cells with the
SRAM models 6.8281 to 6.8253 mW at TT and 7.8266 to 7.8244 mW at FF, and
6.3527 to 6.3379 mW at SS.


6 Attempts and findings
=======================

The band reaches its goal and the top's own cells miss theirs. The
attempts and what limits them are given below; each names the run in
which it was seen.

1. The first stage let every candidate change, with the hold guard
   alone (development runs before 868269d). The band's swaps moved the
   worst hold in func at FF from 8.995 to 8.946 ps: a clk_fs port path,
   whose input budget counts from the register nearest the mean clk_fs
   arrival, which the RVT registers' smaller clock pin capacitance
   moved. Registers of the clocks that the port budgets count from are
   left out since, which holds 0.116 mW of the band's swap ceiling.
2. Cells on the data nets of hold-critical cells, and registers on the
   clock nets of registers that launch hold-critical paths, are left out
   (same runs): a slower load changes its net's delay, and a lighter
   clock net arrives earlier. With them the band's swaps were accepted
   in one round.
3. Downsizes reroute their nets, and a rerouted wire couples to its
   neighbours. At the top the downsized cells within 5 um of the
   hold-critical cells were taken out in a further round (a9f9598 and
   later); the remaining 29 still moved the worst hold by 1 fs. With the
   1.1 hold figures kept exactly, as the stage and the goals do, the
   top's downsizes stay out, and the top's own cells end about 0.004 mW
   over their goal (``signoff/pending``).

The 5% aims (4.10 mW a band, 2.567 mW for the top's cells) lie beyond
what the stage may change: the clk_fs registers, the port cones and the
clock network hold most of the power, and only clock gating in the RTL
reaches the registers' clock pin power (section 3).

