.. ===========================================================================
.. band_route.rst : band clock tree, routing and sign-off, B6 to B8
.. ===========================================================================

=====================================
Band clock tree and routing, B6 to B8
=====================================

1 Flow
======

Runs B6 and B7 start from the placed band of run B5 (13,995 cells, 60.2%
utilization), which ``make band-final`` reproduced unchanged. Run B8
starts from a new placement of the band RTL of 58455c4 (14,058 cells,
60.1%). The stages
after placement are given in the following table.

==========  ==========================================================================
Stage       Work
==========  ==========================================================================
7_cts       divider outputs freed, output port buffers, clk_fs tree, divider and
            bypass taps, constraints read on the tree, setup and hold repair
8_shift     hold repair on the sign-off shift constraints (B7 only)
9_grt       global route, repair on the routes, antenna check
10_route    detailed route, router count
11_final    fill, final database, DEF and netlist, timing on extracted wires
==========  ==========================================================================

The GDS is streamed by KLayout with the platform's layer map and the cell
layouts as instances, and the views for the top are written from the final
database, one corner a session, with one SPEF per corner. Repair runs at SS
and FF in one session, with 10 ps of setup and hold margin.

2 Clock tree
============

The first tree, built straight on B5, put the divided clocks about 300 ps
behind the clk_fs registers at SS. Placement had hung each clock mux input
on the divider bit's data net, behind up to four inverters with 44 loads,
and the divider flops were the last clk_fs sinks of the tree. Hold then
missed on 1,601 endpoints, down to -345.7 ps on clk_h.

The tree stage now moves each mux input to the divider flop's own output,
with the counter logic behind one buffer, makes the divider flop an SLVT
SDFHx4, and taps it at the tree level nearest 60 ps ahead of the mean
clk_fs register arrival (135.5 ps against 182.1 ps at SS). The scan_en
input is no longer hold-checked in the flow, because it changes only in
test, where every register takes clk_fs through the bypass. Before repair
the endpoints that miss hold fell from 1,601 to 292, mostly coef_data
inputs and the few scan paths between clocks.

The insertion delay and the skew per clock of run B7, at the register
clock pins of the final database with 5% derates and no CRPR, are given in
the following table. The clk_fs spread includes the two divider flops.

=======  ===============  ===============  ===========  ===========
Clock    SS latency (ps)  FF latency (ps)  SS spread    FF spread
=======  ===============  ===============  ===========  ===========
clk_fs   109.1 - 169.1    65.1 - 99.0      60.0 ps      34.0 ps
clk_h    228.3 - 267.6    137.7 - 161.3    39.3 ps      23.5 ps
clk_q    269.9 - 326.0    160.6 - 192.2    56.1 ps      31.5 ps
=======  ===============  ===============  ===========  ===========

The clk_fs tree stays under the 240 ps of the band, and the divided trees
under the 474 ps left to them behind the top's 240 ps trunk.

3 Sign-off of run B6
====================

Run B6 (layout of 16aff2e) passed slack in func at every corner but failed
hold in shift, as the following lines from the report show.

.. code-block:: text

   FAIL  slack        26 of 30 items passed
     fail hold/shift/SS: -0.11383 ns (at least 0), u_requantizer.target[1]$_DFFE_PP_/QN
          to u_requantizer.threshold[12]$_DFF_P_/SI; 175 of 4364 endpoints miss
     fail hold/shift/FF: -0.074982 ns ... 333 of 4364 endpoints miss
     fail output_hold/shift/FF: -0.002563 ns, u_band_regs.bus_rdata[4]$_DFFE_PP_/QN
          to bus_rdata[4]; 9 of 39 endpoints miss
   FAIL  electrical   12 of 13 items passed
     fail port_buffers: 2 ports meet logic with no buffer or pad between:
          scan_out[0], scan_out[1]

The failing shift paths start at registers that the func hold multicycles
cover (here the requantizer window settings), so the flow never padded
them. In shift the clk_q tree hung on its bypass input at a clk_fs leaf
(169.0 ps at SS), and its registers were clocked at 312.0 ps against
137.8 ps at the launching register. The scan output gates had driven their
ports since placement. The first try at this sign-off, on eb1f412, stopped
earlier: the timer could not read the extracted SPEF, because the divider
data net was named after its flop.

4 Fix, run B7
=============

Each bypass input now takes the tap that brings its tree's registers to
the mean clk_fs arrival (clk_q at the root, 43.4 ps, clk_h at 87.2 ps),
the new stage 8_shift repairs hold on the shift constraints, and the tree
stage buffers every output port that a gate drives. The worst shift hold
before 8_shift went to +2.1 ps at FF, and 66 buffers gave the margin. The
comparison is given in the following table. Flow figures are from the
final stage, on extracted wires with both corners in one session.

=================================  ==================  ==================
Figure                             B6 (16aff2e)        B7 (1454acb)
=================================  ==================  ==================
clk_fs setup WNS, SS (flow)        +70.6 ps            +50.9 ps
clk_h setup WNS, SS (flow)         +150.4 ps           +150.5 ps
clk_q setup WNS, SS (flow)         +58.9 ps            +44.4 ps
Hold WNS, FF (flow, func)          +7.8 ps             +9.8 ps
Sign-off slack items               26 of 30            30 of 30
Sign-off electrical items          12 of 13            13 of 13
Hold buffers                       729                 789
Cells without taps and fill        14,852              14,914
Utilization                        62.2%               62.4%
Router violations                  0                   0
=================================  ==================  ==================

Every TNS is 0 at SS and FF in both runs. The global route of B7 ended its
first pass with 2 tracks over on 2 gcell edges, and the incremental route
after repair left no overflow. The detailed route took 3 seconds at eight
threads and ended with no violation.

5 Sign-off of run B7
====================

The whole sign-off run of B7 (``make signoff-band``, four cores, 16
minutes 37 seconds) passed 22 checks, among them slack, clocks,
electrical, sdc, exceptions, constrained, routing, lvs and drc. Its
figures are given in the following table.

=====================  ==========  ==========  ==========
Figure                 SS          TT          FF
=====================  ==========  ==========  ==========
Setup WNS, func        +52.6 ps    +260.7 ps   +303.9 ps
Hold WNS, func         +21.4 ps    +13.7 ps    +9.6 ps
Setup WNS, shift       +4,397 ps   +4,500 ps   +4,556 ps
Hold WNS, shift        +21.3 ps    +12.2 ps    +5.4 ps
=====================  ==========  ==========  ==========

The clock check found the tree on all 2,181 clock pins, a largest clock
pin slew of 38.0 ps at TT against 60 ps, and the port registers within
7.3 ps of their clock's mean. The router's checker and the drc deck found
no marker (the deck ran on 36 of the 45 windows, and 13,108 markers of
the ten rules that stock blocks break too are not judged). The verdict
line was the following.

.. code-block:: text

   SIGNOFF FAIL ddc_band (not signed off): 22 passed; failed: mutants,
   gatesim, power, ir, record

Gate simulation, power, drop and mutants could not build the testbench,
because the top RTL's assertions name u_band_l1.divider_slipped inside
the band, which a netlist does not keep (ddc_top.sv, line 474 on). This is
an RTL cause outside the band flow, and the four checks stand in the
pending list, so the band has no power or drop figure yet. The record
check failed because the run table of sign-off figures had no band row;
the whole sign-off target now records its figures.

6 Run B8
========

Run B8 repeats the flow of B7 on the band RTL of 58455c4, whose
divided-clock reset changed. The divider flops were tapped at 142.5 ps
against a mean clk_fs register arrival of 185.8 ps, and the bypass inputs
at 43.7 ps (clk_q) and 98.7 ps (clk_h). Its figures are given in the
following table, from the final stage with both corners in one session.

=======  ===============  ===============  ===============  ==============
Clock    SS setup WNS     FF hold WNS      SS latency (ps)  FF latency (ps)
=======  ===============  ===============  ===============  ==============
clk_fs   +54.4 ps         +6.2 ps          113.6 - 172.6    69.5 - 104.7
clk_h    +186.0 ps        +10.5 ps         230.2 - 272.8    142.2 - 166.4
clk_q    +84.2 ps         +9.9 ps          277.4 - 330.8    166.1 - 197.4
=======  ===============  ===============  ===============  ==============

Every TNS is 0. The band has 15,010 cells without taps and fill (772
hold buffers, 138 clock cells) on 2,245.0 um2, 62.5% of the core. The
global route in the route stage ran 10 tracks over the adjusted capacity
on 10 gcell edges, all with free tracks, and the detailed route ended with
no violation. The clk_fs hold margin at FF came out at 6.2 ps in the flow,
under the 10 ps that it aims at.

The whole sign-off run of B8 (``make signoff-band``, 23 minutes) ended
with the following line.

.. code-block:: text

   SIGNOFF FAIL ddc_band (not signed off): 22 passed; failed: power, ir;
   open: mutants, gatesim

Power (4.288 mW at SS on the workload) and drop (0.29% on VDD, 0.23% on
VSS, limit 1%) passed their own items and failed only on the pending rows
that B7 had needed, which are now removed. Gate simulation now builds but
every run stops at 3.556 ns on the testbench's lane_clk period check,
which runs before the first reset and sync, on the synthesized netlist as
on the final one. Mutants caught 80% (24 of 30, at least 85% asked). Both
are testbench causes and stand open. The timing figures of B8 are given
in the following table.

=====================  ==========  ==========  ==========
Figure                 SS          TT          FF
=====================  ==========  ==========  ==========
Setup WNS, func        +58.8 ps    +297.2 ps   +340.6 ps
Hold WNS, func         +23.4 ps    +14.6 ps    +9.5 ps
Hold WNS, shift        +17.1 ps    +9.9 ps     +6.1 ps
=====================  ==========  ==========  ==========

The sign-off clock figures are 302 ps of latency, 41.8 ps of skew, 26.0 ps
of clock pin slew and 4.2 ps of port register skew. The router's checker
and the drc deck found no marker.

7 Checks and what was not run
=============================

The route stage stops on any router violation, and the stream stops on
any KLayout error or warning other than the DEF unit note. Each was seen
to fail once: the count parser on a text ending in three violations and on
one with no count, and the stream on a technology file that named the
technology LEF alone, which left the vias undefined. The flow figures come
from one session with SS and FF loaded, which gives a divided clock the
slow latency up to its divider at FF as well, so the sign-off figures,
one corner at a time, rule.
Hold inside the band is held to 10 ps at FF in the flow, so the 4 to 6 ps
that flat timing loses are covered, except clk_fs in B8 (6.2 ps in the
flow, 9.5 ps at sign-off in func and 6.1 ps in shift); flat timing with
the top was not run, and no ECO on the routed database was made.
