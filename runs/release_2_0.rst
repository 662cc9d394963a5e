.. ===========================================================================
.. release_2_0.rst : make signoff from a clean checkout and release 2.0
.. ===========================================================================

===================================
Release record, runs B23 and T19
===================================

1 Run
=====

``make -k signoff SIGNOFF_JOBS=12`` was run once from a clean clone of
commit eb660eb, with ``build/`` a new link to an empty folder and the
default thread counts (eight for the band, four for the top). It
synthesized both levels, laid out the band with its spare cells and clock
gates, ran its power recovery stage on the workload activity of its own
sign-off power check, wrote the band views, laid out the top on them and
recovered it in the same way, streamed both GDS, and ran the whole
sign-off of the band and then of the top, both with ``--record``, then
flat timing, the clock report at SS, TT and FF, the simulation checks
with their bad inputs, the SLVT share, the spare checks on the final
databases, the spare list, the measured gate table, the top's route
overflow case and the hand-off. It took 67 minutes and ended with exit
0. ``make power-after`` and ``make power-record`` then ran on its layouts
with the same thread counts and every layout input held as made (make's
``-o``), for the power tables of section 4 and the breakdown records.

The band's final DEF (``12_power.def``, sha256
635e9db18fe0362b000006d9f071bfb26b8458d2bd379773c19105bedb64efa7) is byte
for byte that of runs B20 and B22, since no band file changed after
4549ac9. The top's final DEF (``7_power.def``) has sha256
bac24c86238459f43377b02849016060248826ba85ff570dcf8db9eac0ba8413, that of
the trial of the new balance on the databases of T18 (release 2.0 respin
record, section 9). A rebuild of release 2.0 in a clone of its own at the
release commit is judged by these two sums.

2 Verdicts
==========

The runs ended with these lines:

.. code-block:: text

   SIGNOFF PASS ddc_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` then ran at the release commit, 5b0af64 (the
build's clone brought to it, which changed only documents and the
hand-off's run names), on these layouts, each level in an output folder
of its own with seven jobs. It ended with these lines, the record check
applying:

.. code-block:: text

   SIGNOFF PASS ddc_band: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ddc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of the recorded runs (band 4.005 mW, setup
+24.4 ps, hold +8.2 ps; top 33.764 mW, own cells 2.1101 mW, setup
+21.9 ps, hold +12.2 ps). ``make handoff`` in the same clone then wrote
the hand-off again from checkout 5b0af64, 21 files with runs B23 and T19
in the manifest.

3 Own checks
============

The own checks of ``make signoff`` on these layouts gave:

* flat timing of both levels in func and shift at SS and FF: met; worst
  setup +17.8 ps (clk_q, func, SS), worst hold +8.6 ps (clk_fs, shift,
  FF), the ADC window at the pin +77.5 ps setup at SS and +82.3 ps hold
  at FF;
* the clock report at SS, TT and FF: 0 limits missed. Across the levels
  clk_fs 94.9, 70.7 and 58.4 ps, clk_q 91.8, 72.0 and 64.7 ps, clk_h
  10.7, 14.0 and 18.0 ps at SS, TT and FF against 100 ps; within a level
  at most 68.3 ps (band clk_fs) against 80 ps; insertion at most 357.8 ps
  on clk_fs and 557.7 ps on the divided clocks;
* the scan shift simulation through all ten chains on the band's placed
  and routed netlists and the top with the bands: passed, chains 0 and 1
  of 1,092 (true) and 1,091 (inverted) flip-flops, 8 of 1,192 and 9 of
  251;
* the four-state reset run with every gate: passed, 147 gates bound, 73
  gated registers with a reset known after both resets, the 87 without
  one listed; the divider phase and the testbench's reset_phase runs:
  passed; every bad input of these checks refused;
* the SLVT share: 1.2% of 15,132 band cells, 3.0% of 9,596 top cells;
* the spare checks on the final databases and DEFs: 16 of 16 groups and
  176 cells in the band, 10 of 10 groups and 110 cells at the top, each on
  its grid, tied, with dont_touch where the database holds it;
* the spare list and the measured gate table: written (band 25 gates,
  216.3 uW measured against 230.3 uW predicted; top 47 gates, 484.4 uW
  against 457.5 uW);
* the top's route overflow case and the hand-off (21 files in the
  manifest): passed.

4 Power tables of the recovery stage
====================================

``make power-after`` gave the band, in the stage's own power tables on
sign-off's workload activity, from start to result: 4.0900 to 4.0385 mW
at SS, 4.8729 to 4.8469 mW at TT and 6.4088 to 6.3722 mW at FF. Sign-off's
own figure at SS is 4.0050 mW. The top's own cells with the SRAMs, the
bands apart, went from 5.8214 to 5.7660 mW at SS, 6.1063 to 6.0906 mW at
TT and 6.8518 to 6.8350 mW at FF in the same tables.

5 Earlier release candidate
===========================

A clean ``make -k signoff`` at 08b6a3a (runs B22 and T18) had ended with
both levels SIGNOFF PASS (27 and 29 checks) and the clock report's one
miss: clk_fs 104.1 ps across the levels at SS against 100 ps (73.4 ps at
TT, 58.4 ps at FF), since the top's balance left band L1's pin 10.8 ps
late. Its top reached +23.7 ps of setup and +6.7 ps of hold at FF in
sign-off and 2.1177 mW for its own cells; the final DEF sums were
635e9db1... (band) and dd21381e839bb7e14e8468448e11e6b688362d7b4f9b16d787032c1a91d28d6e
(top). A second clean ``make -k signoff`` of the files of fe563f0, whose
changes after 08b6a3a touch no layout step, gave both sums again and the
same verdicts and miss. The balance was then changed (eb660eb; release
2.0 respin record, section 9), and the release run above made anew.
