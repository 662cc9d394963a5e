.. ===========================================================================
.. release_2_1.rst : make signoff from a clean checkout and release 2.1
.. ===========================================================================

===================================
Release record, runs B24 and T20
===================================

1 Run
=====

``make -k signoff SIGNOFF_JOBS=12`` was run from a clean clone of commit
87a38ad, with ``build/`` a new link to an empty folder and the default
thread counts (eight for the band and the ECO stages, four for the top).
It rebuilt release 2.0 from the RTL as in the release 2.0 record (runs
B23 and T19) and signed off both 2.0 levels with ``--record``: SIGNOFF
PASS on ddc_band with 27 checks passed and on ddc_top with 29, as in the
release 2.0 record. It then applied
the QRAIL patches to a copy of the sources, synthesized the patched band
as the equivalence reference and ran the ECO stages on B23's final
database, but the ECO's final stage started before the patched copy of
the band constraints existed and stopped, and make ended with exit 2
after 75 minutes. The rule lacked that prerequisite; 7e34e0e adds it to
the final stage and the views.

In the same build, brought to 7e34e0e, the ECO targets and the hand-off
ran with ``make -k`` and ended with exit 0 after 54 minutes: the ECO
stages (run B24), the ECO band's views, the top of T19 streamed again
with the ECO band (run T20), the sign-off of ``ddc_band-qrail`` and then
``ddc_top-qrail`` with ``--record``, the own checks on the ECO layouts
and the hand-off of both sets. Sign-off ended SIGNOFF PASS on
ddc_band-qrail with 28 checks passed (not applicable: macros, antenna,
rebuilt, levels, faults, record) and on ddc_top-qrail with 30 passed
(not applicable: antenna, rebuilt, faults, record).

The rebuilt 2.0 layouts are those of the release 2.0 record byte for
byte: ``12_power.def`` has sha256
635e9db18fe0362b000006d9f071bfb26b8458d2bd379773c19105bedb64efa7 and
``7_power.def`` bac24c86238459f43377b02849016060248826ba85ff570dcf8db9eac0ba8413.
The ECO stage checks the first of these sums before it starts, and the
ECO top's DEF is held to the second. The ECO band's final DEF
(``eco_final.def``) has sha256
20f04f1cf25213402606cdf85960cd360fda5cae4fd0e2218d0e7cbb6ec7a4da, that
of the trial build of the ECO record; two runs of the route stage at the
same thread count gave the same routed DEF.

2 Release
=========

No single ``make signoff`` from a clean checkout has yet run to its end
with the ECO, and ``signoff run --release`` has not run on the ECO
levels: release 2.1 has no release commit yet.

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
