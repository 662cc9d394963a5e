.. ===========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ===========================================================================

==========================================
Kandy-DDC design review
==========================================

1 Scope
=======

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, and a second time later. Each finding
gives a concrete failing case. The tables below keep the case, its
severity, the fix taken into the specification (or the reason for none),
and the test or run that covers it. The state column says whether that
cover has run and names the run that passed, "planned" means that it is
written into the test plan and has not run yet, and "not built" that the
part it needs does not exist yet. The testbench runs are those of the
Kandy-DDC testbench document, the reset and divider checks those of the
Kandy-DDC simulation checks, and runs T1 to T17 and B1 to B21 those of
the Kandy-DDC runs. The states hold for the README's commit.

2 First review
==============

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 32 30 9

   * - Item
     - Severity
     - Failing case
     - Fix
     - Cover
     - State
   * - R1
     - high
     - Rows reach the band two clk_q cycles late and p is not shared, so outputs mix lags and sets.
     - 4-bit counters in all five dividers, p = C[3:2]. Latency L = 2 stated, rows addressed for phase (p + 2) mod 4, set sampled when (p + 2) mod 4 = 0 (specification, sections 3.2 and 7).
     - Testbench set-change run against the model. RTL assertion that every band's p equals the top's.
     - passed: run_set and phase assertions
   * - R2
     - medium
     - Fast attack repeats on flags already in its own loop and saturates the word.
     - Programmed hold-off after each fast-attack step. The word saturates at 0 and 63 (specification, section 6).
     - Testbench overrange run: a 30-cycle overload gives one step, and the pin-to-pin latency is checked.
     - passed: agc run
   * - R3
     - medium
     - Top multicycles of 4 and 3 on band clk_q pins point the wrong way in one direction.
     - -end into coef_data, -start out of out_iq and out_valid (specification, section 8).
     - Timer report of 3,556 ps setup and 0 hold on those pins. Flat timing run.
     - passed: run T1 and the flat timing of run T3
   * - R4
     - medium
     - Divider bits give clk_q rises on clk_h falls.
     - clk_h is the complement of C[0] and clk_q of C[1]. Generated clocks follow the real edges (specification, section 3.2).
     - RTL assertion of a clk_q rise on a clk_h rise in every band, run by the testbench.
     - passed: every bench run and the divider check
   * - R5
     - low
     - TAPS = 28 cannot be split between lags of two parities.
     - TAPS is 16, 24 or 32 (specification, section 2).
     - Parameter range. Model run at the chosen TAPS.
     - passed: TAPS 32
   * - R6
     - high
     - An access cut by rst_fs_n is replayed after the reset without error.
     - The sample side takes a request only after seeing it low. The clk_cfg side ends outstanding accesses with cfg_err on the synchronized status (specification, section 4.3).
     - Testbench run of a write cut by rst_fs_n.
     - passed: cut_access run
   * - R7
     - high
     - Divided-clock registers get no edge while rst_fs_n is held, so lane valids stay stale or unknown.
     - Counters have no reset and count through it. The sync is issued at release, and divided logic is held in reset two clk_q cycles after it.
     - Four-state reset simulation. Reset-in-traffic run checking lane valids.
     - passed: reset check and reset_fs run
   * - R8
     - medium
     - A resync shortens the top clk_q and lane_clk.
     - The resync reaches the counters as the top steps from 14 to 15. A slipped band is realigned and reports it.
     - Resync run with a slipped band. lane_clk period checked in every run.
     - passed: resync run and divider check
   * - R9
     - medium
     - Clock gates with SE on test_mode hide shift paths from hold repair.
     - ICG SE takes scan_en. The flow SDC leaves scan_en free, so hold repair sees the shift paths (specification, section 13).
     - Sign-off slack in shift at FF. Scan shift simulation through every chain.
     - passed: sign-off shift hold at FF (B8, T3) and the scan shift check
   * - R10
     - medium
     - rst_cfg_n clears a held row command while the clk_q side loads it, so a write lands in the wrong row.
     - Held address, data and command registers have no reset (specification, section 4.2).
     - Testbench row write cut by rst_cfg_n: old or new row, never another.
     - passed: cut_access run
   * - R11
     - medium
     - A reset during a row write returns cfg_err although the row was written.
     - cfg_err from a reset means that the access may have been performed (interface document, section 3.2).
     - Row write cut by rst_fs_n.
     - passed: cut_access run
   * - R12
     - high
     - Dividers near the root break the 80 ps clk_fs skew, and at the leaves they break 714 ps in RVT.
     - Divider flip-flops within the level's clk_fs skew, LVT or SLVT clock cells, far-band budget table (specification, section 12).
     - Own clock report per domain and level. Flat timing.
     - band passed (B8), across levels missed (T3 clock report)
   * - R13
     - medium
     - The top cannot join the bands' M6 supply pins from M8.
     - Vertical M7 straps over the bands (specification, section 11).
     - Sign-off grid and ir at both levels.
     - band passed (B8), top grid passed and drop missed (T3)
   * - R14
     - medium
     - The cells limits are twice the estimates.
     - None. The ceiling is twice each estimate on purpose, and the band is held near 26,000 placed cells by TAPS.
     - Placed cell count per level in the runs table.
     - passed (runs B5, T2)
   * - R15
     - low
     - Tuning TAPS to synthesized cells overshoots the placed total.
     - TAPS is set for placed cells with the growth measured on the trial layout.
     - Placed cell count per level in the runs table.
     - passed (runs B5, T2)
   * - R16
     - low
     - R0 and MY put rd_out at the far end of the SRAM.
     - MX or R180 only (specification, section 10).
     - The floorplan check in CI fails on another orientation.
     - passed: floorplan check in CI

3 Second review
===============

The cases of the second review are given in the following table. Each
case was read against the plan as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 32 30 9

   * - Item
     - Severity
     - Failing case
     - Fix
     - Cover
     - State
   * - S1
     - high
     - ADC inputs timed against the mean register clock pass, while capture registers clocked about 480 ps after the pin sample inside the data window.
     - The ADC budget counts from clk_fs at its pin with the tree's insertion propagated. The capture registers are ordinary clk_fs sinks, and each data input carries a delay chain sized from their insertion (specification, section 9.1).
     - Sign-off slack and the flat timing's pin-referenced ADC figures at SS and FF on the routed top.
     - passed: flat timing of run T10, setup +82.2 ps at SS, hold +83.7 ps at FF
   * - S2
     - high
     - After a one-cycle rst_cfg_n a stale acknowledge in the synchronizer completes the next access with old data.
     - After rst_cfg_n the port waits 32 clk_cfg cycles and until both synchronized acknowledges are low (specification, section 4.2).
     - Testbench one-cycle rst_cfg_n during an outstanding access.
     - passed: reset_cfg run
   * - S3
     - high
     - A 2 ns rst_fs_n is missed by clk_cfg, hanging the port or replaying the cut access.
     - The sample-side reset and its status are stretched to at least 64 clk_fs cycles, and the request synchronizers have no reset (specification, section 4.1).
     - Testbench 2 ns rst_fs_n pulse during an access.
     - passed: reset_fs run
   * - S4
     - medium
     - The top IR-drop run has no load for the four bands.
     - The top run loads each band with the power of its own sign-off run (specification, section 11).
     - Sign-off ir at the top after the band's run.
     - passed: sign-off ir of run T10 with the band loads, 0.91% VDD and 0.77% VSS against 2.5%
   * - S5
     - medium
     - The sync at reset release can give lane_clk a 2.67 ns period.
     - All five counters are held at 15 for four clk_fs cycles at release (specification, section 3.2).
     - Testbench check of every lane_clk period in every run. RTL assertion in the top.
     - passed: every bench run and the reset check

4 Gate-level finding
====================

One fault of the band RTL was found after the reviews, by the gate-level
runs of the top's synthesized netlist. It is given in the following
table in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 32 30 9

   * - Item
     - Severity
     - Failing case
     - Fix
     - Cover
     - State
   * - G1
     - high
     - The band reset clears frame_ok at a clk_fs edge that is also a clk_q edge, outside the hold exception on it. From a random start with a divider skip pending, the band assertion on the clk_q inputs stopped the run.
     - frame_ok takes its reset only at steps to an odd count, like every clk_fs signal that clk_q logic reads (commit 3123c24).
     - Testbench reset_phase run: rst_fs_n at four successive counts with band L1 one count ahead, so every band takes its reset at a clk_q edge. The old reset is kept as a bad input that the run must refuse.
     - passed: reset_phase run on the RTL, and the gate-level runs of run T10 (20 of 20)

5 Closure review
================

The plan for closing the top after run T3 was reviewed against these
cases before the closure runs. They are given in the following table in
the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 32 30 9

   * - Item
     - Severity
     - Failing case
     - Fix
     - Cover
     - State
   * - C1
     - high
     - An early clk_fs tap for the 17 ADC capture registers puts them about 100 ps ahead of the top's other clk_fs registers, which breaks the 80 ps skew within the level and the 100 ps across the levels, and forces hold padding on every path out of them.
     - The ADC window counts from clk_fs at the pin. The capture registers stay on an ordinary leaf of the top's clk_fs tree, and their data inputs carry a delay built by a flow stage of its own (specification, section 9).
     - Clock report with the capture registers counted in clk_fs at SS, TT and FF. Flat timing of the ADC inputs against the pin at SS and FF.
     - passed: clock report of run T10 (top clk_fs skew 58.2 ps, across the levels 80.9 ps at SS) and its flat timing
   * - C2
     - high
     - The M9 columns alternate VSS at x = 8 um and VDD at x = 33 um, so the west cluster (capture, AGC, clock root) sits under a VSS column and its VDD current runs sideways along M8 and M6 (run T3: 4.71% on VDD).
     - Both rails on one regular bump grid in a checkerboard, with M8 and M9 in VDD and VSS pairs, so that every cluster has both rails near it (floorplan document, section 6).
     - Sign-off ir at the top with each band carrying its own run's power.
     - passed: sign-off ir of run T10, 0.91% VDD and 0.77% VSS against 2.5%
   * - C3
     - medium
     - The SRAM clock pins are the latest clk_q sinks, 40 to 70 ps behind the top clk_q registers, and top-to-L1 clk_q is already 91 ps at SS, so balancing the bands alone cannot meet 100 ps across the levels.
     - The SRAM clocks hang on a relay of their own, fed beside the clk_q mux, as many buffers after the mux as the top clk_q registers, and a stage on the routed database measures the extracted arrivals and trims the band delay chains.
     - Clock report at SS, TT and FF on the routed top.
     - passed: clock report of runs T27 and T30, clk_q across the levels 82.3 and 71.3 ps at SS, 59.4 and 54.0 ps at TT, 57.0 and 46.7 ps at FF (T10: 75.8, 58.6 and 54.1 ps)
   * - C4
     - medium
     - One band view serves both of the top's modes. Written with scan_en at 1 it loses the D checks of about 189 band inputs in func, and written with test_mode free it mixes the bypass clock into every clk_q arc.
     - The view is written with test_mode at 0 and scan_en free, and the band's scan outputs leave through a buffer, not a test_mode gate (specification, section 13).
     - Sign-off constrained and slack at the top in both modes, with scan_out[0] to scan_out[7] timed in shift.
     - passed: sign-off constrained and slack of run T10 in both modes
   * - C5
     - medium
     - Repair on the global routes added about one buffer per net at the top (7,522 on 6,512 nets in T3), which neither SRAM hold nor long nets explain.
     - The router's repair against crosstalk, which no limit asks for, is turned off, and the placement density is lowered where the register port packed against its region's edge (top repair record).
     - Routed cell count of the top against its 22,000 ceiling, and global route with no overflow.
     - passed: run T10, 9,161 routed cells and no global-route overflow

6 Release 1.1 review
====================

The plan for release 1.1, the Q inversion added to the signed-off
layouts by ECO, was reviewed against the requirements, the plan and the
released design. The function held: at z = 0 and at the threshold the
inverted code equals the requantizer's code of ~z, and the loop never
reads QINV. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 32 30 9

   * - Item
     - Severity
     - Failing case
     - Fix
     - Cover
     - State
   * - E1
     - high
     - QINV is a clk_fs register written at any count, so one write in four lands on a clk_q edge. Read by the output register directly, it has no hold exception and needs 70 to 135 ps of delay at FF against 40 to 50 ps of logic, and it breaks the band's rule that clk_q logic never reads a clk_fs signal that changes at a clk_q edge.
     - The requantizer reads a copy of QINV taken at every step to 4p + 1, under an RTL assertion that it is stable at every clk_q edge and in the three clk_fs cycles before it, with a hold multicycle in the ECO's copy of the band constraints. Hold is repaired in shift and func in the ECO stage and counted in the cells added (specification, section 14).
     - Sign-off slack and exceptions of ddc_band-qinv. The assertion in every testbench run of the patched band.
     - passed: sign-off slack and exceptions of ddc_band-qinv on run B15, hold +9.5 ps in func and +7.4 ps in shift at FF with no repair cell; the assertion in all twelve testbench runs
   * - E2
     - high
     - With the macro still named ddc_band and no report named, the levels check finds the 1.0 band run, the top's drop takes the 1.0 band's power, and a top database kept unchanged is never streamed again, so the 1.1 top GDS would hold the 1.0 band.
     - The top's ECO configuration takes the band's LEF, GDS and Liberty from the ECO band's views and its report from the ddc_band-qinv run, which make runs first. The top's GDS is streamed again with the ECO band's GDS into a folder of its own.
     - Levels and ir of ddc_top-qinv.
     - passed: levels and ir of ddc_top-qinv on run T11, VDD drop 0.9064% on the ECO band's 4.318 mW against 0.9056% on release 1.0
   * - E3
     - high
     - The scan flip-flop has only QN, so a flip-flop added to a chain turns the chain's polarity over, and the scan shift simulation, which takes its lengths and polarities from the 1.0 stitch's report and shifts the 1.0 netlist, either fails every bit or never sees the ECO chain.
     - The ECO stage writes the edited chains' order, lengths and polarities. The scan shift simulation of both levels reads the ECO netlists with that report, and the specification's chain table gives the new lengths (section 13).
     - Scan shift of every chain of both levels on the ECO netlists. The 1.0 report with the ECO band netlist must fail.
     - passed: scan shift of all ten chains on the netlists of B15 and T11, chain 0 of 1,093 inverted; the 1.0 report on the B15 netlist refused

The lesser points were taken into the plan: a removed 1.0 cell is listed
under the frozen table's except list with its reason, the 1.0
testbench's CTRL width check expects bit 1, software that set the
unnamed CTRL bits under release 1.0 turns the inversion on, a CTRL write
moves blank at the mixer and QINV at the output register up to six
frames apart, and the lane outputs around a fall of rst_fs_n are given in
the Kandy-DDC interface, sections 3.3 and 5.

7 Release 1.2 review
====================

The plan for release 1.2, the power recovery on the signed-off 1.1
layouts, was reviewed against the requirements, the whole plan and the
release 1.1 figures. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 32 30 9

   * - Item
     - Severity
     - Failing case
     - Fix
     - Cover
     - State
   * - P1
     - high
     - Divider flip-flops and other clock-source cells are timed data cells, so a rule of "not on a clock tree" lets them take a slower threshold voltage; their clock-to-output delay enters every divided clock's latency, which no path through them shows. A downsize speeds its driver, which takes hold from the driver's other fan-out, and only whole-design timing sees it.
     - Every cell that sources, gates or carries a clock, the clock select and enable cones, the divider and its sync, and the synchronizers are kept (specification, section 15). Each batch is accepted only on whole-design setup and hold in func and shift at SS and FF, and the clock report of both levels runs after the stages and is compared with 1.1's within 1 ps.
     - The stage's acceptance log; the clock report and flat timing on the 1.2 layouts.
     - passed: the band's acceptance log on run B16 (hold at or above the start's in func and shift at SS and FF, setup at SS +20.4 ps in the stage's timing) and the top's on T12; the clock report of the 1.2 layouts at SS, TT and FF within 0.1 ps of 1.1's in all 54 rows; flat timing met in both modes at SS and FF
   * - P2
     - high
     - Band port paths are timed against budgets of about half a period, so the band sees hundreds of picoseconds of slack on its port registers, while the top closed at +22.2 ps on the band's real arcs; a slower port register adds its delay to all four placements at once.
     - No cell from a band pin to its first register or from its last register to a pin is touched, the coefficient capture cone included, and the stage fails if any arc of the recovered views moves by more than 1 ps from 1.1's.
     - The views comparison in the band stage; ddc_top-power timing.
     - passed: all 463 arcs between the band's pins within 0.06 ps of 1.1's at SS and TT and 0.07 ps at FF (run B16); ddc_top-power setup and hold equal to ddc_top-qinv's in every mode and corner (run T12)
   * - P3
     - high
     - The plan's breakdown does not add up (four bands at 4.318 mW with 15.6 and 3.6 mW make 36.47 mW against the measured 35.60 mW), and a 5% goal cannot be shown reachable without a breakdown of what the allowed measures can reach.
     - The breakdown comes first and states what the swaps and downsizes can recover on the cells that they may change; each level's power goal is 5% under 1.1 or, where less is recoverable, 80% of that figure, stated before the stage runs. The top's goal is on its own cells.
     - The power recovery record; the goals of ddc_band-power and ddc_top-power.
     - passed for the breakdown and the goals (power recovery record, sections 2 and 3); the band meets its goal (4.2422 mW against 4.2442 mW), the top's own cells miss theirs by 0.004 mW (2.6875 mW against 2.6836 mW), which stays listed in the pending sign-off items
   * - P4
     - medium
     - "No worse than 7.4 ps band, 6.7 ps top" lets func hold fall from 9.5 to 7.4 ps in the band and from 13.6 to 6.7 ps at the top, and leaves out SS.
     - Hold in each mode and corner no lower than 1.1's, as goals of the sign-off configurations at SS and FF in both modes, and in the stage's acceptance.
     - The slack goals of ddc_band-power and ddc_top-power.
     - passed: hold goals of both configurations met at SS and FF in func and shift, band at FF +9.493 ps func and +7.406 ps shift, top equal to 1.1's in each mode and corner

The lesser points were taken into the plan: synchronizer and
reset-synchronizer flip-flops keep their threshold voltage; the downsizes
keep the swaps' exclusions; a smaller footprint stays at its origin, so
no resized cell moves; clock nets keep their wires, so the nets rerouted
are only the downsized cells' nets, which the stage's wire comparison
checks on both levels.

8 Release 2.0 review
====================

The plan for release 2.0, the respin of both levels with register clock
gates and spare cells, was reviewed against the requirements, the whole
plan, the 1.2 power breakdown, the RTL, constraints and clock scripts.
The ordinary cases held: with each gate's enable equal to its load
condition or its reset term, writes, read-back, a reset of one domain, a
reset in mid-traffic, the change to shift and back and the DIVTEST skip
with resync behave cycle for cycle as in release 1.1. The findings are
given in the following table; their numbers are this review's own.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 32 30 9

   * - Item
     - Severity
     - Failing case
     - Fix
     - Cover
     - State
   * - R1
     - high
     - One ICGx1 in RVT driving a whole register group fails slew, capacitance and skew: a 32-bit word is 14.4 fF of clock pins, on which ICGx1_R rises in about 130 ps at TT against 60 ps allowed; the AGC histogram and the coefficient read hold exceed the gate's 46 fF; gated branches of 8 and 32 bits differ by about 90 ps at SS, against 18.9 ps left of the 100 ps across the levels.
     - No gate drives more than 24 clock pins (larger groups split in the RTL on one enable); the flow gives every gate of a clock one SLVT cell by the clock's largest branch (ICGx3 up to 12 pins, ICGx5 up to 24), clones a top gate whose registers span more than 40 um, places each gate at its registers' centroid, takes out any tree buffer under it, and taps it anew where its registers stray from the free mean (specification, sections 16.1 and 16.5).
     - The clocks and electrical checks of ddc_band and ddc_top; the clock report with gated and free sinks apart.
     - passed: the clocks and electrical checks of ddc_band and ddc_top pass on runs B23 and T19 (clock pin slew at most 26.1 ps band and 54.5 ps top at TT against 60 ps); gates of 8 to 24 pins as ICGx5 SLVT, every gate driving its registers directly; in the clock report at SS the gated and free means lie within 1 to 5 ps of each other in every domain and level, every skew within a level is met (at most 68.3 ps), and across the levels clk_fs spreads 94.9 ps and clk_q 91.8 ps at SS against 100 ps (release 2.0 record); the release candidate T18 had missed clk_fs across the levels at 104.1 ps, from band L1's pin, which the top's balance now sizes over whole delay chains
   * - R2
     - medium-high
     - A recovery hold guard at the flow's 10 ps margin refuses every batch, since the flow meets its margin on its own estimate and the stage's start lies below it in some mode and corner.
     - Hold per mode and corner no more than 0.5 ps below the stage's start and never below +3 ps, setup at SS in func at least +10 ps, with the reason in the specification (section 15).
     - The recovery stage's acceptance log; sign-off slack of both levels.
     - passed: the band's acceptance log of run B23 (setup at SS in func +45.8 to +20.2 ps in the stage's timing, hold in every mode and corner within 0.37 ps of its start) and the top's of T19 (+17.7 to +17.8 ps, hold at FF 0.215 ps under its start, +10.2 ps); sign-off of B23 setup +24.4 ps at SS, hold +9.1 ps func and +8.2 ps shift at FF, and of T19 +21.9 ps, +12.2 ps and +12.2 ps
   * - R3
     - medium
     - The gated groups of the first plan do not reach a 4.05 mW band goal (4.077 mW after gating the register file, NCO words and clk_h pairs).
     - The requantizer window copies and the clk_fs halfband pairs are gated as well; the goals are 4.10 mW a band and 2.45 mW for the top's own cells; the specification gives the per-gate table and its prediction before the layout runs (section 16.4).
     - The per-gate table; the power goals of ddc_band and ddc_top.
     - passed: the per-gate table of the specification (section 16.4) predicted 4.0119 mW a band and 2.2300 mW for the top's own cells before the layouts; sign-off measured 4.005 mW (goal 4.10 mW) and 2.110 mW (goal 2.45 mW) on B23 and T19, and the gates' saving measured on the layouts is 0.2163 mW a band and 0.4844 mW at the top against 0.2303 and 0.4575 mW predicted
   * - R4
     - medium
     - The releases cannot be rebuilt from tags: the repository has none, and each 1.x tree holds the 1.0 testbench with QINV in a patch while the lock holds the patched testbench, so a 1.x rebuild inside the project tree fails the lock check.
     - Releases are named by their commits (eec1f0d, f25469b, 068f84c) and rebuilt in a clone of their own, where the lock check is not applicable, and judged by their final DEFs byte for byte against the release records.
     - The README's release history.
     - passed: the README's release history names the releases by commit and gives the rebuild; a make all in a clean clone at 068f84c gave the recorded sums of the DEFs of B14, B15 and T10 and T11 byte for byte; the recovered layouts of 1.2 were not rebuilt, and their record gives no sum
   * - R5
     - medium
     - The floorplan check counted every SDFHx1 against the chains, so 16 spare flip-flops outside the chains fail CI; the coefficient read hold has no reset, so "every gated register known after reset" fails the four-state run without any fault.
     - One name prefix for every spare, left out of the chain and scan-flop counts and held by a check of its own (grid, tie cells, tied clocks, dont_touch on gates, flip-flops free); the four-state run holds every gate's enable and output and every gated register with a reset known after each reset, and lists the gated registers without one.
     - The floorplan and spare checks in CI with their bad inputs; the four-state reset run.
     - passed: the floorplan check counts the 16 spare flip-flops apart (2,183 flops on the band's chains) and the spare checks pass on the placed band and top in CI with their bad inputs refused at both levels (off grid, untied input, spare flop in a chain, missing database, and a spare flop without the prefix at the top), in a clean-clone CI run, and on the final databases of B23 and T19; the four-state run binds all 147 gates and holds the 73 gated registers with a reset known after both resets, and lists the 87 without one

9 Release 2.1 review
====================

The plan for release 2.1, STATUS.QRAIL in each band by a metal-only
change on the 2.0 spare cells, was reviewed against the requirements,
the whole plan, the 2.0 RTL of the requantizer, the band clocks and the
register file, the band constraints and flow settings, the floorplan and
spare documents and the 2.0 run records. The timing figures of Q1 are
estimates from recorded slacks and latencies. The findings are given in
the following table; their numbers are this review's own.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 32 30 9

   * - Item
     - Severity
     - Failing case
     - Fix
     - Cover
     - State
   * - Q1
     - high
     - A clk_fs register sampling the clamp directly fails setup by about 200 ps: the clamp ends the loop's longest cone, which meets its clk_req capture at +24.4 ps in 2.0, and clk_q arrives about 160 ps after clk_fs in the band, with no cell to resize in a metal-only change.
     - The clamp of a window end is registered on clk_req by a spare flip-flop on a clk_req leaf (D = loop reset released, window end and clamp), whose cone is the loop's own; every new path is single cycle with no exception and held to the +10 ps setup goal (specification, sections 17.1 and 17.4).
     - The slack check of ddc_band-qrail; flat timing and the clock report on the ECO band.
     - passed: sign-off of B24 gives setup +18.3 ps at SS in func (goal +10 ps; B23 +24.4 ps), the loss on the loop's own paths whose nets the flag taps, while the flag's D path has about 76 ps in the stage's timing; hold is met at FF in both modes (+9.1 ps func, +8.2 ps shift, as in B23); flat timing is met on B24 and T20, and the clock report across the levels gives clk_fs 95.0, 70.8 and 58.5 ps and clk_q 91.6, 71.9 and 64.6 ps at SS, TT and FF against 100 ps (release 2.1 record)
   * - Q2
     - high
     - The bit sets on a stopped band, or cannot be cleared there: with QWIN = 1 and the loop on its rail, a stopped band's clk_req is off with the clamp term held at 1, so a count-only qualifier sets QRAIL again every 16 clk_fs cycles after each clear; the same holds in a resync, when clk_req runs with the loop in its reset branch.
     - The flag's D includes the loop's reset term, and the sticky register sets only at the clk_fs edge after a clk_req edge that stepped T (req_enable and count[2]); the interface states that a stopped band never sets QRAIL.
     - The testbench's qrail run: the rail at both bounds on each band, QWIN = 1 on a stopped band with a clear, a resync and a DIVTEST skip on the rail.
     - passed: the qinv_qrail run passes in sign-off's bench at both ECO levels and in the four-state simulator; it reads QRAIL 0 before and 1 after the interface's window on every band, keeps it clear on a band stopped with QWIN = 1 and on the bounds held without a clamp, and through a DIVTEST skip and a resync; the 2.0 RTL fails it with 18 errors (Kandy-DDC testbench, section 2.12)
   * - Q3
     - high
     - The new clock pins sit on nets routed on the held layers: the band's clock leaves run on M4 to M6 and carry V4 and M5 shapes, so a reroute of a touched clock leaf, of the scan_en branch or of a tapped loop net changes them and fails a [frozen] table that holds V4, M5, V5 and M6, while a touched net held as a special net leaves its new pin open.
     - Touched nets keep their 2.0 wires and gain a stub where the router leaves them, else they are rerouted and their layers count as changed; the stage takes no net whose 2.0 wires reach above M4, routes on M2 to M4 only, and holds every other net as a special net; [frozen] holds V4 and every layer from M5 up, and the run record gives the changed masks with the nets behind each.
     - The frozen check of ddc_band-qrail; the ECO stage's record of changed masks.
     - passed: the frozen check of ddc_band-qrail finds ports, pins, pin order, outline, placement, base layers and every layer from V4 up unchanged against B23; the ECO's record gives M1, V1, M2, V2, M3, V3 and M4 as the changed masks with the nets behind each; the router kept the 2.0 wires of 2 of the 18 nets that only gain a pin and moved parts of the other 16 within M1 to M4 (ECO record, section 3)
   * - Q4
     - medium
     - The project's own scan and spare checks reject a used spare flip-flop by construction: the floorplan check fails any spare flip-flop on a chain and counts chain flops against non-spare ones, the spare check requires every spare input tied, and renaming the used instance would fail [frozen] placement.
     - The ECO stage writes its list of used spares with their connections and rewrites the chain report; the floorplan, chain and spare checks exempt exactly the listed instances, check their connections instead, and keep refusing any other spare on a chain or untied; the flip-flops join chain 0, which passes nearest.
     - The spare and floorplan checks on the ECO band with their bad inputs; the scan shift simulation on the ECO netlists.
     - passed: on B24 the spare check holds the 19 listed spares to their connections and every other spare to the 2.0 rules, and the floorplan check counts the two used flip-flops on chain 0 (1,094 flip-flops); their five and three kept bad inputs and a missing list are refused; the scan shift passes through the ECO band's netlist with the stage's chain report and fails with the 2.0 report

Left out, not shown to fail: across the levels clk_fs spreads 94.9 ps
against 100 ps in 2.0, and with the top frozen a miss from a new clock
sink would have no fix; it was measured on the new band views before the
layout was called closed (Q1's cover).

10 Release 3.0 review
=====================

The plan for release 3.0, the 16-tap derivative ddc16, was reviewed
against the requirements, the whole plan, the sign-off command's help on
its function, levels and projects, the 2.0 specification, interface,
floorplan and testbench documents, the top and polyphase RTL, the model
and both SRAM views. The flip-flop, latency and CI figures of the cases
are estimates from the RTL and the run records, not runs. A second
reading of the same plan found D1 and D4 again and added D6. The
findings are given in the following table; their numbers are this
review's own.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 32 30 9

   * - Item
     - Severity
     - Failing case
     - Fix
     - Cover
     - State
   * - D1
     - high
     - The 16-tap values cannot be set by parameter, because a design file has defines but no parameters, a hardened band is instantiated without a parameter override, and a bench overrides none. With the 2.0 defaults in the shared sources, the bench, gate simulation, coverage and mutants of ddc16 would run 32-tap bands on a 128-bit bus with fakeram_256x128, and the rtl check would compare a coef_data[63:0] netlist with 128-bit RTL. Choosing the SRAM in a generate block adds a level to 2.0's instance names and changes the 2.0 top DEF, and running every bench at both sizes needs 24 runs against twelve.
     - ddc16_band and ddc16_top are modules of their own with the 16-tap values as defaults, built from the 2.1 copy of the sources with the patch set of eco/ddc16 applied after eco/qrail. A shared unit takes a width from TAPS only where its 32-tap default elaborates to exactly the 2.0 netlist. Each configuration's bench runs its own size, chosen by the bench define DDC16 (specification, section 18.1).
     - make signoff's check of the final DEFs of B23, T19 and B24 against the release records (release-sums); the design, bench and rtl checks of ddc16_band and ddc16_top.
     - passed: the lock and design checks of both ddc16 configurations (commit 63f8bba), and the twelve runs of sign-off's bench of ddc16_top; planned: release-sums and the rtl checks in make signoff
   * - D2
     - high
     - Keeping the 2.0 chain plan breaks the 10% chain-length rule. The polyphase holds 873 flip-flops at 32 taps and about 391 at 16, so a ddc16 band has about 1,703 (852 a chain), while the top's clk_fs chain loses only the 64 bits of the read hold and keeps about 1,128, 24% longer, with the scan ports fixed.
     - Each band chain k ends at the top with a tail of the 30 top clk_fs flip-flops nearest the band's scan_out pin, taken out of chain 8 and stitched between that pin and the test_mode gate of scan_out[k]. The count is even, so the band chain keeps its polarity. Chains 0 to 8 hold 881 to 888 flip-flops, and the chain table is rewritten (Kandy-DDC floorplan, section 9.7). The same flip-flops stitched as heads ahead of each band's scan_in pin were dropped, because the top's equivalence check, with scan_en held at 0, found the eight band scan_in pins driven by registers instead of the ports, and the sign-off configuration's inserted scan logic is declared by port and cannot name a macro pin. A tail leaves every band input as the RTL drives it.
     - The top's chain check (ddc_top-check-scan with PART=ddc16), which walks each band chain from its scan_in port into the band and from the band's scan_out pin through its tail, and its bad input tail_bypassed (band chain 0 wired past its tail); the top's equivalence check in sign-off; the scan shift simulation of every chain and its cut case (check-scan-tail-case).
     - passed: the chain check on the placed top of run T21 (tails of 30 on chains 0 to 7, chain 8 of 888 and chain 9 of 251 flip-flops, 1,379 top scan flip-flops on the chains, 8 spare flip-flops apart), which refused tail_bypassed; planned: the top's equivalence check, the scan shift simulation and check-scan-tail-case on the tails in make signoff
   * - D3
     - medium
     - The register-to-effect windows are not those of 2.1. An output uses 2 * TAPS - 4 pairs of history, 60 at 32 taps and 28 at 16, so the first output with only a new blank setting comes at frame A + 4 instead of A + 6, and the undefined windows after a DIVTEST skip or a resync would cover outputs that are exact, which quietly loosens the check. The model's history constant was tied to 32 taps.
     - The model derives the history and the windows from TAPS, and the interface gives the windows for each part (specification, section 18.2).
     - The blank window of the qinv_qrail run and the skip and resync windows of the resync run, in the ddc16 bench.
     - passed: the qinv_qrail and resync runs of sign-off's bench of ddc16_top
   * - D4
     - medium
     - CI time is not budgeted. Release 1.1's CI took 18 minutes with four sign-off configurations. ddc16 adds two configurations with bench and mutants, a second band flow through placement, a second top placement, two early sign-offs and an equivalence run, and running every bench at both sizes would double the 2.x mutant runs as well, which comes to more than 25 minutes.
     - Each configuration's bench runs its own size only. CI's contents and time are stated in the README and timed on the first landing, aiming at 20 minutes and never past 25, with what CI leaves to make signoff listed.
     - The CI run on the first landing.
     - passed: CI's contents and what it leaves to make signoff are stated in the README; ``.ci/run`` on a clean clone of 86fad56 passed in 11.8 minutes, with the ddc16 configurations' bench, coverage and mutant checks and the ddc16 flow through placement included
   * - D5
     - medium-low
     - The size basis named an accumulator four bits narrower, which overflows. The worst-case sum at 16 taps is 16 x 2^15 x 2^12 = 2^31, which needs 33 bits signed, and a 30-bit accumulator wraps on the plan's own test of extreme taps in every lane.
     - The accumulator is 33 bits, as the RTL derives it from TAPS, and the extreme set is checked against 2^31 (specification, section 18.2).
     - The extreme-tap run of the ddc16 bench: band L2 of the workload run takes every tap at -32768, and the bench's bound of that set and the model's sums at both extremes are checked against 2^31.
     - passed: the workload run of sign-off's bench of ddc16_top, whose model sums at the extremes are 2^31 and -(2^31 - 2^16) in 33 bits (z = 65,536 and -65,534)
   * - D6
     - medium
     - A size switch in the base testbench and model can stop the eco/qrail patches from applying, and a 16-tap run cannot pass on the 2.0 netlists. The testbench patch has hunks from line 361 to 2502 and the model patch touches lines 339 to 377, and the ECO make rules stop when a patch does not apply. The ddc_band and ddc_top configurations also run their bench on the 2.0 netlists, which have a 128-bit coef_data and 32 taps.
     - The 2.0 and 2.1 configurations run 32 taps only and ddc16 16 only. The eco/qrail testbench and model patches are re-based on the changed base files with their hunks unchanged, and a change that only ddc16 needs goes into its own patch set.
     - make's eco/qrail patch step; the bench checks of all six configurations.
     - passed: the re-based patches apply in the ddc16 copy of the sources, which starts from the 2.1 copy; planned: the bench checks of the six configurations in make signoff
