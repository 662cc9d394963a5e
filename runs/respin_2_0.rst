.. ===========================================================================
.. respin_2_0.rst : runs of the release 2.0 respin
.. ===========================================================================

====================================
Release 2.0 respin, runs B17 to B22
====================================

1 Scope
=======

This record gives the runs that decided the release 2.0 layouts, failed
ones included: the first layouts with register clock gates and spare
cells (B17, T13), the clock tree fixes that they called for (B18, T14),
three clean ``make signoff`` runs that each stopped on one cause (B19 and
T15, B20 and T16, B21 and T17), and the release run (B22, T18). Every run
used placement seed 1 and the default thread counts (eight for the band,
four for the top).

2 Stops before the first layouts
================================

Three stops came before B17, each fixed at its cause:

* The power recovery stage's what-if tables stopped on the first spare
  cell (``ODB-0368``, a dont_touch instance cannot change its master),
  because the cell classes listed the spares as candidates. Spares are
  now kept cells of the stage, by their prefix, at both levels.
* The top's clock tree stage stopped while it measured the free registers
  of clk_fs: a register that the timer lists under clk_fs but that only
  the test clock mux reaches had no clk_fs arrival in func. Such
  registers are now left out of the free mean.
* The gates' tree step used a database call that the router's database
  does not offer (``isSignal``); it now reads the pin's signal type.

3 Runs B17 and T13: the first layouts
=====================================

Commit fede008 with the first form of the gates' tree step: after the
tree, each buffer that the tree builder hung under a gate was taken out,
and a gate whose registers lay more than 8 ps from the free mean of its
clock moved to the tree net whose driver's arrival was nearest the
arrival that closed the gap, of those within 3 ps, the nearest.

The band was routed and recovered without a miss: one buffer under a
clk_h gate was taken out and ten gates were tapped anew, up to 22.7 um
away. Before the recovery the band drew 4.0543 mW at SS on the workload
(its power table), against 4.2422 mW for release 1.2.

The top was routed and recovered, but its clock report at SS missed one
target: clk_fs across the levels spread 113.1 ps against 100 ps, from
300.7 ps (top) to 413.8 ps (band L5). Two causes were read from the
report and the stage logs:

* 24 of the top's 47 gates had one to three tree buffers under them, and
  the gates that were tapped anew took taps up to 110 um away. The
  driver's arrival that chose them left out the wire to the gate, so the
  register bridge's gated groups ended 35.3 ps early to 34.5 ps late
  against the free mean (the clock report's per-gate table, added for
  this reading), and the top's clk_fs spread grew to 74.1 ps.
* The top's clock balance still read the 1.x band's figures: a band
  clk_fs spread of 40.4 ps and a clk_q spread of 7.4 ps, where the 2.0
  band spreads 65.4 and 14.1 ps. It therefore estimated 84.8 ps across
  the levels and chose band pin arrivals about 20 ps too late.

4 Runs B18 and T14: gate taps tried
===================================

Commit 71def60. A gate that lies more than 8 ps from the free mean now
tries the six taps within 30 um whose driver arrival lies nearest the
arrival that would close the gap, each with the placement's wires
estimated again, and keeps the one that brings its registers' mean
nearest the free mean, its own tap among them. The top's balance reads
the 2.0 band's figures (spreads 65.4 and 14.1 ps, latencies 142 and
305 ps behind the pin, from B17).

Every clock target was met: clk_fs 83.2 ps and clk_q 87.3 ps across the
levels at SS, the top's clk_fs spread 45.0 ps, and flat timing met in
both modes at SS and FF. The band's recovery accepted 1,082 changes
(setup at SS from +91.0 to +20.6 ps in the stage's timing) and the top's
1,352 (+77.6 to +14.4 ps).

5 Run B19 and T15: the first clean sign-off
===========================================

``make -k signoff SIGNOFF_JOBS=12`` from a clean clone of 71def60 built
B18 and T14 again with the same stage figures. The band's sign-off ended
SIGNOFF FAIL on one check, rtl, with 26 passed, its goals among them
(3.9867 mW at SS against 4.10 mW, setup +24.5 ps): the sign-off's RTL
reader found a memory with two write clocks in each halfband, whose pair
array was written per channel, each channel on its own gated clock, and
could not map it. The top's sign-off did not run, as it follows the
band's. The pair of each channel is now a register of its own and the
arrays are wires (f6d1f8e); the gate identity check and the four-state
reset run pass on the change.

6 Runs B20 and T16: gates out of the placement regions
=======================================================

The top's sign-off of run T15, made by hand on its layout, failed its
clock check: 87 clock pins over 60 ps of slew at TT, worst 94.8 ps behind
the register bridge's ``g_bus[0].u_cg_bus_low``. The gate stood 105 um
from its registers: the top's middle placement region takes the register
bridge's cells by name and leaves its band bus and AGC registers free, so
the region held the bridge's gates and legalisation pulled them to its
west edge. The gates now leave any region before they move to their
centroids (4549ac9).

A clean ``make -k signoff`` at 4549ac9 built B20 and T16. ``ddc_band``
ended SIGNOFF PASS (27 checks; 4.005 mW against 4.10 mW, setup +24.4 ps,
hold +8.2 ps). The top's clock check passed, and the top ended SIGNOFF
FAIL on one check, electrical: nine pins over their slew limit at SS,
worst 357 ps at ``u_band_l2/test_mode`` against the band pin's 294 ps,
behind one BUFx2 that drove 47.5 fF. The constraints hold test_mode
constant in both modes, so the flow's timer gave that net no slew and
repair passed it by. The routed top also ended at +9.7 ps of setup at SS
in the flow's timing, on a clk_fs to clk_q path from the top divider's
reset register behind hold buffers with 70.9 ps of hold slack at FF; the
recovery stage refused its swaps on its 10 ps floor and accepted 720
downsizes, which brought setup to +77.5 ps.

7 Run B21 and T17: setup margin on the routed top
=================================================

Commit be61d96 made the top's repair on the routed database keep 15 ps of
setup, above the recovery's floor, and 5 ps of hold as before. The routed
top started the recovery at +17.7 ps, and the stage accepted 1,840
changes (swaps and downsizes), ending at +18.6 ps with hold at FF 0.49 ps
under its start (+9.935 against +10.420 ps). Its sign-off failed the same
electrical items as T16, which that change did not touch; the run was
stopped there. The test_mode net is now repaired with the case analysis
lifted for repair alone (08b6a3a): on T17's extracted top, repair found
that one net and brought the pin to 141 ps.

8 Release candidate B22 and T18
===============================

Commit 08b6a3a, from a clean clone with ``make -k signoff``: B22 is B20
byte for byte, and T18 is T17 with the test_mode net repaired. Both
levels ended SIGNOFF PASS (27 and 29 checks). The band's recovery took
774 changes (setup at SS in func from +45.8 to +20.2 ps in the stage's
timing, hold within 0.37 ps of its start), the top's 1,840 (from +17.7 to
+18.6 ps, hold at FF in func 0.485 ps under its start). The clock report
met every target but one: clk_fs across the levels at SS spread 104.1 ps,
against 98.5 ps in the top balance's estimate, since band L1's pin stayed
10.8 ps after the others and the band's own spread is 68.3 ps, not the
65.4 ps that the balance assumes. The release record gives the run, and
a second clean run of the same flow files gave the same DEFs.

9 Run B23 and T19: whole delay chains in the top's balance
==========================================================

The balance log of T18 reads, at SS: band pins L1 205.5, L2 192.2, L5
170.9 and E6 135.6 ps after routing, a common arrival of 191.6 ps and one
and two chain cells added at L5 and E6; then 200.9, 192.2, 190.1 and
190.2 ps once the pin-side chain cells were resized, with "no size of the
last chain cells brings the band pins nearer" after two rounds. L1's pin
lay 10.8 ps late, under half a chain cell (26.1 ps), so no cell was
removed, and its pin-side cell was already the fastest size. The
estimate, 98.5 ps across the levels, used band spreads of 65.4 and
14.1 ps from B17; the clock report of T18 gives 68.3 and 15.4 ps for the
band of B20.

Commit eb660eb sizes every cell of a band's chain in turn, over the whole
chain until no size changes, and where sizes cannot bring a pin within
the 5 ps tolerance it tries the chain one cell shorter or longer, sized
again, and keeps that only if the pin comes a picosecond or more nearer.
The balance reads the spreads of 68.3 and 15.4 ps. A trial of this stage
and the stages after it on the databases of T18 (the same RTL, band and
placement) gave, at SS: a common arrival of 189.7 ps and L1's chain one
cell shorter in round 1 (L1 at 183.6 ps), six chain cells resized in
round 2, and pins of 189.4, 188.5, 190.1 and 190.2 ps in round 3, within
the tolerance, for an estimate of 91.9 ps on clk_fs and on clk_q. The
clock report of the trial's recovered top gave 94.9 ps (clk_fs) and
91.8 ps (clk_q) across the levels at SS, 70.7 and 72.0 ps at TT, 58.4
and 64.7 ps at FF, with no limit missed; its flat timing met, worst setup
+17.8 ps, worst hold +8.6 ps. The branch that makes a chain shorter or
longer by trial did not run: L1's removal came from the coarse rule, since
the common arrival moved with the new spreads.

The clean ``make -k signoff`` at eb660eb (runs B23 and T19) made the same
layouts: B23 is B22 byte for byte, and T19's final DEF is the trial's.
Both levels ended SIGNOFF PASS (27 and 29 checks), every own check passed,
and ``make signoff`` ended with exit 0. The top's recovery started at
+17.7 ps and took 1,826 changes (1,202 threshold-voltage swaps, 624
downsizes), ending at +17.8 ps in its timing with hold at FF 0.215 ps
under its start; sign-off gave the top +21.9 ps of setup at SS, +12.2 ps
of hold at FF in both modes and 2.1101 mW for its own cells. The release
record gives the run.
