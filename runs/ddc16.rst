.. ===========================================================================
.. ddc16.rst : record of the 16-tap derivative's first layouts, B25 and T21
.. ===========================================================================

=============================
Kandy-DDC ddc16 layout record
=============================

1 Runs
======

Run B25 is the first ddc16 band and run T21 the first ddc16 top on its
views, both from RTL with the flow of release 2.0 at ``PART=ddc16``.
They were built in a clean clone at 95549f2 (band) and 410807e (top),
whose layout inputs are those of fce8026. The band's sign-off ran on
B25 at 410807e. The strip, the west region and the layer adjustment of
the top were chosen in the trial runs T21a to T21g of the Kandy-DDC
floorplan, section 9.2, which also gives their global route figures.

2 Band
======

Synthesis gave 7,731 logic cells, 1,703 flip-flops and 27 clock gates
(9,461 cells, 1,381.6 um2). With every flip-flop counted as SDFHx1 and
the twelve spare groups (14.9 um2) the cell area is 1,520.6 um2, which
at 58% and 2:1 gives the outline 75.600 x 37.800 um (132 rows). Placement
holds 10,565 cells with taps, at 60.4% of the core. The flow's figures
of the routed and filled database (``11_final``) at SS and FF are given
in the following table.

=======  =================  =================
Clock    Setup at SS (ps)   Hold at FF (ps)
=======  =================  =================
clk_fs   +35.0              +2.9
clk_h    +196.7             +10.1
clk_q    +28.1              +10.2
=======  =================  =================

The power recovery took 51 changes, and the sign-off on its result
ended as follows.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 45 s
   PASS  ir           2 of 2 items passed, 589 s
   PASS  mutants      2 of 2 items passed, 623 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS ddc16_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=9461 die_area_um2=2857.7 power_mw=3.4985 setup_slack_ns=0.03801 hold_slack_ns=0.005962

Sign-off's slack is +38.0, +268.7 and +310.8 ps of setup in func at SS,
TT and FF, and +24.3, +12.2 and +6.5 ps of hold; shift holds +23.2,
+12.0 and +6.0 ps. Clock pin slew is at most 26.9 ps at TT, the drop
0.22% on VDD and 0.23% on VSS, and the power 3.499 mW at SS on the
workload against 4.007 mW of the 2.1 band.

3 Top
=====

Synthesis gave 3,932 logic cells, 1,379 flip-flops and 43 clock gates
(5,354 cells). The die is 343.872 x 110.160 um. The flow's figures of
``6_final`` are +64.0 ps of setup at SS and +8.1 ps of hold at FF on
clk_fs, and +25.0 ps and +14.8 ps on clk_q. The power recovery took
1,010 changes.

Each band chain first began with its 30 top flip-flops, ahead of the
band's scan_in pin. The top's equivalence check, with scan_en held at 0,
then found the eight band scan_in pins driven by registers where the RTL
drives them from the ports (``fail macros: 8 of 820 macro inputs differ
from the synthesised netlist``), and sign-off's [[inserted]] table names
ports only (``u_band_*/scan_in* matches no port of the final netlist``).
The band chains now end with their 30 flip-flops instead, between each
band's scan_out pin and its scan_out gate, which leaves every band input
as the RTL drives it.

The make of the own checks was given four threads where the layouts had
been built with eight. Since the thread count is a stamped setting, it
first built the band's stages from the clock tree to the power recovery
again at four threads, with the band's views, and then judged T21 with
that band: flat timing at SS and FF in both modes (worst setup +12.2 ps,
hold +8.1 ps), the clock report at SS, TT and FF with no miss, scan
shift of all ten chains and every bad input of the simulation checks,
the SLVT share (4.4% band, 2.6% top), the spare checks of the final
databases and DEFs, and the hand-off with its manifest, all passed. T21
and the band it was built on were not judged together, and T21 has no
sign-off run of its own.

4 Clean build and sign-off
==========================

``make -k -j3 ddc16-signoff THREADS=8`` in a clean clone at 38aad5f took
44 minutes. It rebuilt both levels with the flow and sign-off figures of
B25 and T21 (the band's recorded figures equal, the top's power tables,
flat timing and clock reports the same to the last digit) and ended as
follows.

.. code-block:: text

   SIGNOFF PASS ddc16_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  clocks       14 of 16 items passed, 529 s
           fail slew/func/TT: 71.077 ps (at most 60), u_reg_bridge.bus_wdata[102]$_DFFE_PP_/CLK; 22 of 1379 pins over
   SIGNOFF FAIL ddc16_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The top's other figures are setup +20.9, +155.0 and +192.5 ps in func at
SS, TT and FF, hold +22.9, +14.0 and +8.0 ps in func and +4.1 ps in
shift at FF, drop 1.07% on VDD and 1.21% on VSS, and 31.50 mW at SS on
the workload, of which 1.935 mW in the top's own cells. The pins over
the slew limit are the bus word registers of band E6 behind their
register clock gate, which stand spread along the band's span; no fix
was tried. The own checks of the same make passed.

5 Top T24
=========

T24 is the ddc16 top with the register port mends (register port mends
record) and the top flow's gate cloning: a register clock gate whose
registers span more than 40 um at placement is cloned along the span
(Kandy-DDC specification, section 16.5). At placement three gates of
T24 spanned more than 40 um (the AGC histogram gate 2 at 42.9 um, band
L1's bus address and low data gate at 70.2 um and the divided lane copy
gate at 66.7 um), and each got one copy. Clock pin slew at TT fell from
71.1 ps to 43.8 ps, the worst now ``u_agc_wideband.histogram[51]``.

The clock report at SS misses on T24, where T21 passed: clk_fs spreads
105.5 ps across the levels (T21 82.8 ps), clk_q 103.8 ps (T21 83.4 ps),
and the top's clk_q spreads 83.4 ps within the level against 80 ps. TT
and FF pass. The tree builder built the top's clk_q tree deeper than for
the RTL before the mends, as for T22 (register port mends record), and
the balance stage cannot bring both divided and sample clocks within
100 ps.

The ``make -k -j3 signoff`` of a clean checkout at 852808a rebuilt B25
and T24 with the sums of their first builds and ended as follows.

.. code-block:: text

   SIGNOFF PASS ddc16_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddc16_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own clock report of the same make failed at SS as above; its other
own checks passed.

6 Top T30
=========

T30 is T24's top with the flow's own three-level clk_q tree, the
divider's inverter as an INVx3 SLVT cell and a divider lead of 66 ps
(register port mends record). At the tree stage the top clk_q registers
come 515.7 ps for the bands' 492.2 ps at SS (T24: the tree builder's
clk_q tree, 5 to 6 levels deep). The own clock report passes at SS, TT
and FF: across the levels clk_fs spreads 70.8, 54.8 and 50.4 ps and
clk_q 71.3, 54.0 and 46.7 ps, and within the top clk_fs 59.4 ps and
clk_q 57.0 ps at SS. T29, the same top with a divider lead of 76 ps,
passed too but spread its top clk_fs level 79.4 ps against 80 ps.

The ``make -k -j3 signoff`` of a clean checkout at 75362cd rebuilt B25
with the sum of its first build and T30 with the sum of its first build
at 852808a with the scripts of d0f55a3, and ended as follows.

.. code-block:: text

   SIGNOFF PASS ddc16_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ddc16_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

On T30 setup is +26.1 ps at SS in func (goal +10 ps), hold +14.2 ps in
func and +14.1 ps in shift at FF, clock pin slew 44.0 ps at TT (60 ps
allowed), drop 1.21% (2.5% allowed), the top's own cells 1.944 mW at SS
on the workload (goal 2.45 mW) and 31.51 mW in all, and the cell area
1,069.7 um2. The band's figures are those of B25 in section 4. The own
checks of the same make passed, the clock report at SS, TT and FF
among them.

7 Not checked
=============

``signoff run --release`` at the release commit b278130, on these
layouts, each level in an output folder of its own, ended SIGNOFF PASS
ddc16_band (28 passed) and SIGNOFF PASS ddc16_top (30 passed), with the
figures above. Their mutation runs left the survivors that the 2.1
levels leave: at the top a reset value in band E6's clock control
(run_first) and bit 0 of the coefficient sequencer's linger count stuck
at 1, in the band the clock mux's bypass input of the half-band gate
stuck at 1 and the requantizer clamp's count term stuck at 0. The ddc16 band outline is a goal of the
band's configuration, not a locked limit, and the top's band latencies
and spreads come from B25 as built before its outline counted the spare
groups.
