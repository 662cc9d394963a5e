.. ===========================================================================
.. release_2_1.rst : make signoff from a clean checkout and release 2.1
.. ===========================================================================

===================================
Release record, runs B24 and T20
===================================

1 Run
=====

``make -k signoff SIGNOFF_JOBS=12`` was run once from a clean clone of
commit d0b0fb6, with ``build/`` a new link to an empty folder and the
default thread counts (eight for the band and the ECO stages, four for
the top). It rebuilt release 2.0 from the RTL as in the release 2.0
record (runs B23 and T19) and signed off both 2.0 levels with
``--record``, then applied the QRAIL patches to a copy of the sources,
synthesized the patched band as the equivalence reference, ran the ECO
stages on B23's final database (run B24), wrote the ECO band's views,
streamed the top of T19 again with the ECO band (run T20), signed off
``ddc_band-qrail`` and then ``ddc_top-qrail`` with ``--record``, and ran
the own checks of both releases and the hand-off of both sets. It took
58.5 minutes and ended with exit 0. Sign-off's recorded figures came out
equal to those already in ``runs/signoff.csv``, and only the commit line
of the measured gate table changed.

The rebuilt 2.0 layouts are those of the release 2.0 record byte for
byte: ``12_power.def`` has sha256
635e9db18fe0362b000006d9f071bfb26b8458d2bd379773c19105bedb64efa7 and
``7_power.def`` bac24c86238459f43377b02849016060248826ba85ff570dcf8db9eac0ba8413.
The ECO stage checks the first of these sums before it starts, and the
ECO top's DEF is held to the second. The ECO band's final DEF
(``eco_final.def``) has sha256
20f04f1cf25213402606cdf85960cd360fda5cae4fd0e2218d0e7cbb6ec7a4da, that
of the trial build of the ECO record and of the earlier build below.

An earlier ``make -k signoff SIGNOFF_JOBS=12`` from a clean clone of
87a38ad rebuilt release 2.0 with the same sums and signed off both 2.0
levels, but the ECO's final stage started before the patched copy of
the band constraints existed and stopped, and make ended with exit 2
after 75 minutes. 7e34e0e adds that prerequisite to the final stage and
the views. In that build, brought to 7e34e0e, the ECO targets and the
hand-off then ran to exit 0 in 54 minutes with the same ECO DEF and
sign-off verdicts; the run at d0b0fb6 replaces it as the release run.

2 Verdicts
==========

The runs ended with these lines:

.. code-block:: text

   SIGNOFF PASS ddc_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ddc_band-qrail: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddc_top-qrail: 30 passed; not applicable: antenna, rebuilt, faults, record

The mutation run of ``ddc_top-qrail`` passed its bars (27 of 30 caught,
90%; control 20 of 20) but left alive rail_step stuck at 1 in band L2,
which lies in the new logic. The bench was mended at b031468 to catch it
(Kandy-DDC testbench, section 2.13); that change touches no layout
input. The band's mutation run caught 28 of 30 (93%), its survivors the
clock mux input of section 5 of the testbench and the upper clamp's
count term stuck at 0, which no input reaches.

``signoff run --release`` then ran on both ECO levels at the release
commit, 32923f1, titled "Release 2.1" (the build's clone brought to it,
which changed the bench, the own case of b031468 and documents), on
these layouts, each level in an output folder of its own with seven
jobs, side by side, so the top read the band's report of the recorded
run. It ended with these lines, the record check applying:

.. code-block:: text

   SIGNOFF PASS ddc_band-qrail: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ddc_top-qrail: 31 passed; not applicable: antenna, rebuilt, faults

Its figures equal those of the recorded runs (band 4.0073 mW, setup
+18.3 ps, hold +8.2 ps; top 33.774 mW, own cells 2.1101 mW, setup
+21.9 ps, hold +12.2 ps). On the mended bench the top's mutation run
left two survivors outside the QRAIL logic (a reset value in band E6's
clock control and a bit of the coefficient sequencer's linger count),
and rail_step stuck at 1 was not among them; the band's survivors were
the two of the recorded run.

3 Figures
=========

The figures of the ECO levels against release 2.0 are in the README's
table of section 2 and in the QRAIL ECO record. The own checks of the
run gave the following on the ECO layouts. Flat timing met in both
modes at SS and FF, with the band's clk_q at +8.0 ps at SS in the
layout tool's timing (sign-off: +18.3 ps) and hold in shift at FF
+8.6 ps. The clock report gave clk_fs 95.0, 70.8 and 58.5 ps and clk_q
91.6, 71.9 and 64.6 ps across the levels at SS, TT and FF, clk_h 10.7,
14.0 and 18.0 ps, and no miss within a level. The scan shift passed
through both band chains (1,094 and 1,091 flip-flops) and through all
ten chains of the top with the ECO band's netlist, and failed with the
2.0 chain report. The four-state reset, divider phase and reset_phase
runs passed on the patched RTL, the qinv_qrail run passed in the
four-state simulator and the 2.0 RTL failed it. The spare and floorplan
checks passed on the ECO band and refused their bad inputs, and the SLVT
share is 1.2% in the band and 3.0% at the top. The hand-off of both releases was written, with runs B24 and T20 in the 2.1 manifest.

4 Not checked
=============

The 2.0 configurations were not run with ``--release`` again; release
2.0's record holds that run. The ECO's upper clamp is not reached by any
run (specification, section 5.8).
