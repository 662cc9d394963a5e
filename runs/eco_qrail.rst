.. ===========================================================================
.. eco_qrail.rst : record of the QRAIL metal-only ECO, runs B24 and T20
.. ===========================================================================

==========================
Kandy-DDC QRAIL ECO record
==========================

1 Change
========

Release 2.1 adds STATUS.QRAIL to each band (Kandy-DDC specification,
sections 5.8 and 17) in metal only on the release 2.0 layouts. Run B24 is
the band ECO on the final database of run B23, and run T20 is the top of
run T19 signed off again on the views of B24, with its GDS streamed again.
The figures below are from the stages and sign-off runs named in each
table, all of the build of the release 2.1 record.

2 Terms and spares
==================

Synthesis of the patched RTL gave 13,197 cells (sign-off's synth_cells)
against 13,147 for the 2.0 RTL; it is only the reference of the
equivalence check, and none of its cells enters the layout. The net
finder simulated the logic of B23's netlist over 2,048 random register
states and listed, for each term of the patched RTL, the nets that carry
it or its complement; its own check, the next state of the 18 threshold
registers against their D nets, matched in every state. The stage takes
each term from a listed net and stops on a net that the finder does not
list. It used 19 spares of three groups: 7 of group 1,0 beside the loop
(the flag flip-flop and six gates), 6 gates of group 0,0 beside the
register file's decode (read-back), and 6 of group 0,1 above it (the
QRAIL flip-flop and five gates). The log lines of the stage are the
following.

.. code-block:: text

   eco: clk_req leaf clknet_leaf_1__02192_, clk_fs leaf clknet_leaf_15_clk_fs
   eco: spare_1_0_sdfh_0 joins chain 0 after u_requantizer.threshold\[15\]$_DFF_P_, before u_requantizer.threshold\[13\]$_DFF_P_
   eco: spare_0_1_sdfh_0 joins chain 0 after u_sincos_table0.minus_sine\[0\]$_DFF_P_, before u_sincos_table0.quadrant_late\[0\]$_DFF_P_
   eco: 19 spares used, 43 nets touched
   eco: 17790 nets held
   route: 0 router violations

3 Nets and masks
================

The stage changed 43 nets: 19 new ones between the spares, 18 nets of
B23 that only gain a pin (14 terms, two clock leaves, two scan enable
branches), and six that lose one (the three tie nets of the used groups,
the SI nets of the two chain steps that the flip-flops join, and the net
of the 2.0 inverter that drove bus_rdata[1], which now drives nothing).
The router kept the 2.0 wires of two of the 18 (``_02394_`` and
``scan_en_tree_16``) and added a stub; it moved parts of the wires of the
other 16 within M1 to M4 to reach the new pins. Every other net was held
as a special net and is in the final DEF as B23 has it. The masks that
changed, and the count of nets behind each, are given in the following
table, from the splice's record (``reports/masks.rpt``).

=====  ====  =============================================================
Mask   Nets  Why
=====  ====  =============================================================
M1     42    pin access of every new or moved connection
V1     42    the same
M2     43    every changed net
V2     38    every changed net that leaves M2
M3     38    the same
V3     25    changed nets that run on M4, among them both clock leaves
M4     25    the same
=====  ====  =============================================================

V4 and every layer from M5 up keep B23's shapes, which sign-off's frozen
check confirms layer by layer. The first route attempts, with the status
register and its read-back in one group, left 3 to 44 router violations
around that group and along the row to the register file (the settings
tried and their counts are in the specification, section 17.3); the
groups of the table route with none. The added wires are shown in
``doc/images/ddc_band_qrail_eco.png``.

4 Band sign-off
===============

The sign-off figures of B23 (release 2.0 run) and B24 (``ddc_band-qrail``)
are given in the following table, in ps unless stated.

===========================  =================  =================
Figure                       B23                B24
===========================  =================  =================
Setup / hold, func, SS       +24.4 / +20.6      +18.3 / +20.6
Setup / hold, func, TT       +250.8 / +13.1     +243.2 / +13.1
Setup / hold, func, FF       +338.7 / +9.1      +339.1 / +9.1
Setup / hold, shift, SS      +4518 / +20.5      +4517 / +20.5
Setup / hold, shift, TT      +4581 / +13.0      +4581 / +13.0
Setup / hold, shift, FF      +4611 / +8.2       +4611 / +8.2
TNS, every mode and corner   0                  0
Skew within the band, SS     68.3               68.2
Static drop, VDD / VSS       0.281% / 0.275%    0.281% / 0.275%
Power on the workload, SS    4.005 mW           4.007 mW
Cells added / removed        \-                 0 / 0
Cells resized / moved        \-                 0 / 0
Nets rerouted                \-                 43
===========================  =================  =================

Setup at SS in func fell by 6.1 ps on the loop's own paths: four of the
loop's nets feed the flag's AOI22, and the router lengthened their wires
to reach it. The flag's own D path has about 76 ps in the stage's
timing, and every new path met hold at FF in both modes with the routed
wires alone, so no spare buffer was used. The least hold in shift at FF,
+8.2 ps, is B23's path; the flag's scan-out into the next threshold
register has more, since both sit on clk_req leaves. The electrical
checks show the same worst pins as B23.

5 Top
=====

The top of T19 is not changed: its DEF carries the sum of the release 2.0
record, which the flow checks before sign-off. It was signed off again on
the views of B24. Its figures are given in the release 2.1 record.

The top's [frozen] table starts from T19's final netlist and keeps ports,
netlist and clock tree. Two other starts were run on the layouts of a
clean build at ce63de1, each with placement and base layers kept as well,
and sign-off refused both, with the following messages.

* T19's DEF (``7_power.def``): ``frozen.start is the final layout itself``
* T19's layout database (``7_power.odb``): ``openroad exited with 1: Error:
  incompatible database schema revision 0.139 > 0.129``

The DEF is the final layout of the ECO top byte for byte, since the ECO
leaves the top as it is, and the layout tool writes its database in a
newer schema than the timer inside sign-off reads. Placement, base layers
and every routing layer of the top therefore rest on the make rule that
holds the top's DEF to the release 2.0 sum.

6 Not checked
=============

The ECO was not repeated with other groups once one setting routed
clean. The upper clamp of the loop cannot occur from the ports
(specification, section 5.8), so the flag's upper term is proved by the
equivalence checks only, not exercised by a run.
