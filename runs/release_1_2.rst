.. ===========================================================================
.. release_1_2.rst : make signoff from a clean checkout and release 1.2
.. ===========================================================================

===================================
Release record, runs B16 and T12
===================================

1 Run
=====

``make -k signoff SIGNOFF_JOBS=12`` was run once from a clean clone of
commit 139eb1c, with ``build/`` a new link to an empty folder and the
default thread counts (eight for the band, four for the top). It built
release 1.0 from the committed files (band and top to GDS with the band
views), then the QINV ECO of release 1.1 (patched sources, band ECO
stages, views, the top retimed on them and both GDS), then the power
recovery of release 1.2: the workload activity from sign-off's power
check on both 1.1 configurations, the breakdown tables, the band's
recovery stage, its views with the arc comparison, the top retimed on
them, the top's recovery stage and both GDS. It ran the whole sign-off
of ``ddc_band``, ``ddc_top``, ``ddc_band-qinv``, ``ddc_top-qinv``,
``ddc_band-power`` and ``ddc_top-power`` in that order, one at a time,
each with ``--record``, then the own checks of the three releases and
the hand-off of the three sets of views. It took 95 minutes and ended with exit 0.

The rebuilt layouts are byte for byte those of release 1.1: ``cmp`` of
the final DEFs of B14, T10, B15 and T11 against a ``make all`` of the
release 1.1 commit (f25469b) in a clean clone of its own found them
equal (sha256 of the band's ``11_final.def`` 0098a9f0..., of B15's
``eco_final.def`` 96ab02a2..., and of T10's and T11's ``6_final.def``
dfc535d9...). B15 was rebuilt with the ECO edit script that no longer
takes a register's master, which changed only that argument in its
patch file. The GDS files differ from release 1.1's only in the date
that the stream writer puts in their header.

Two earlier clean runs did not end cleanly, and both causes were fixed
before this run. At commit 76d0de8, ``make -k -j2 signoff`` started the
own checks beside the flows, and they failed on missing layouts; it was
stopped, and ``make signoff`` is run without ``-j`` since. The same
commit without ``-j`` ran every sign-off and check with the figures of
this record, but the hand-off of release 1.2 failed twice: ``handoff``
ran in its 1.0 place, before the recovery was built (fixed in 9f83ec5),
and the top's views read a database named after the 1.0 stage (fixed in
139eb1c).

2 Verdicts
==========

The runs ended with these lines:

.. code-block:: text

   SIGNOFF PASS ddc_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ddc_band-qinv: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddc_top-qinv: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ddc_band-power: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ddc_top-power (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

``ddc_top-power`` is open on its goal ``top_cells_power_mw`` alone:
2.6875 mW against 2.6836 mW, listed in ``signoff/pending`` with its
cause (power recovery record, section 6). The figures of B16 and T12
are given in the power recovery record, sections 4 and 5.

3 Own checks
============

Every own check of the run passed on the three releases' layouts, and
every bad input of these was refused. On the 1.2 layouts, ``make
power-checks`` ran:

* flat timing of both recovered levels at SS and FF in both modes, met,
  with the worst hold +7.1 ps (clk_fs, shift, FF) and the ADC window at
  the pin +82.2 ps setup (SS) and +83.7 ps hold (FF);
* the clock report at SS, TT and FF, with no limit missed, compared row
  by row with 1.1's: all 54 rows within 0.1 ps (limit 1 ps);
* the scan shift of the band's two chains and of all ten top chains on
  the recovered netlists with the 1.1 chain report;
* the SLVT share: 1.3% of the band's 14,964 cells and 1.9% of the top's
  9,161;
* the wire comparison with 1.1: 85 of the band's 17,800 nets changed, all
  of them rerouted by the stage, and none of the top's 10,024; no clock
  net changed at either level;
* the band stage's arc comparison: 463 arcs, largest change 0.06 ps at SS
  and TT and 0.07 ps at FF;
* the bad inputs of release 1.2: the 1.0 band views against 1.1's (an arc
  moves by 1.23 ps), the 1.0 clock report against 1.1's (clk_q across
  the levels moves by 1.1 ps at FF) and a band DEF with one clock wire
  moved, each refused.

The four-state reset, divider phase and reset_phase runs of release 1.2
are those of the 1.1 RTL, run once in the run under ``eco-qinv-checks``,
since the RTL is unchanged and sign-off's equivalence ties each recovered
netlist to it. The 1.0 and 1.1 checks are those of the release 1.1
record, with the same results.

4 Release
=========

Release 1.2 is the commit titled "Release 1.2", 068f84c (tag v1.2). Its RTL,
patches, testbench, constraints, flow scripts and sign-off settings are
those of commit 139eb1c, on which the run above was made, so every figure
of this record holds for the release. The later commits before it
changed the documents, the records and the wording of the pending row.

``signoff run signoff/NAME.toml --release`` was run on both release 1.2
configurations in the same clone, moved to 068f84c, on the layouts of
this run and each with its own output folder, the two side by side (band
at four jobs in 23 minutes, top at six in 33). They ended with these
lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 109 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ddc_band-power: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 270 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        11 of 12 items passed, 0 s
           fail top_cells_power_mw: 2.6875 (at most 2.6836) [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL ddc_top-power (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

The release bars take no open item, so the pending goal of the top fails
there: the band of release 1.2 is signed off, and the top is not, with
every other check and goal passed. The record check compared each level
with the figures that the run wrote to ``runs/signoff.csv`` and passed
every item. A clean clone of 068f84c ran ``.ci/run`` with an empty HOME
and passed in 13 minutes, beside the release runs.

5 Not checked
=============

The items of releases 1.0 and 1.1 stay open (release records, section 6).
The four-state reset and divider phase simulations ran on the RTL, not on
the recovered netlists; sign-off computes power at SS only, so the TT and
FF figures of the power recovery record are the stage's own; and the
clock pin's minimum period and minimum pulse width are held to their own
bounds, not to the 1 ps of the other arcs.
