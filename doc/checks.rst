.. ===========================================================================
.. checks.rst : simulation checks and hand-off checks
.. ===========================================================================

==========================================
Kandy-DDC simulation and hand-off checks
==========================================

1 Design
========

Three simulation benches complement the top-level testbench. They run
in the four-state simulator, and every register, divider counter and SRAM
array starts unknown. The two RTL benches load the whole RTL of
``ddc_top`` from the design file list, with the kit's models of the cells
that the RTL places (clock mux, clock gate) and of the SRAM macro. They
may probe inside the design. The scan bench runs the band and top
netlists of the flow with the kit's cell models. Together they cover the
simulation items of the design review on the four-state reset (R7), the
divider phase (R1, R4, R8 and S5) and the scan chains (R9).

A run passes only when the simulator exits with 0 and the bench prints its
own PASS line. Each check has a bad input in ``tests/cases``, and the case
target passes only when the bench itself reports the failure, so a compile
error is never taken for the expected miss. The make targets are given in
the following table.

=====================  =======================================================
Target                 Runs
=====================  =======================================================
``check-reset-x``      ``reset_x_tb`` on the RTL
``check-dividers``     ``divider_phase_tb`` on the RTL
``check-bench-reset``  the testbench's reset_phase run on the RTL
``check-sim-rtl``      both RTL checks and ``check-bench-reset``
``check-scan``         ``scan_shift_tb`` on the placed and the routed band
                       netlist, ``scan_shift_top_tb`` on the placed top
``check-sim-cases``    the fourteen bad inputs, each as an expected failure
                       (sixteen on the 16-tap part, section 10.2)
``check-sim``          all of the above
=====================  =======================================================

The RTL checks need no flow output. The scan checks read the netlists and
chain reports under ``build/``, which make builds first, and fail when one
is missing. Section 10 gives what each check reads for each part. The
testbench runs and their bad inputs are described in the Kandy-DDC
testbench document, section 4.

2 Four-state reset
==================

2.1 Run
-------

``reset_x_tb`` holds rst_fs_n and rst_cfg_n low for 200 clk_fs cycles with
clk_fs at 0.888889 ns, clk_cfg at 10 ns and random ADC samples, then
releases both at one clk_fs falling edge. test_mode, scan_en and cfg_req
are 0. The bench first checks that the top counter, two band counters,
the port state and an SRAM row are unknown, so that the start is really
unknown.

2.2 Checks
----------

The reset sequence ends at the later of two instants, both counted from
the release of the pins:

* 98 clk_fs cycles: two synchronizer stages, the 64-cycle stretch and the
  32-cycle release of "sample side in reset" (specification, section 4.1).
* 34 clk_cfg cycles: two synchronizer stages and the 32-cycle drain of the
  register port (specification, section 4.2).

From that instant, for 2,000 clk_fs cycles, att_word, clk_att, lane_clk,
lane0_valid to lane3_valid, cfg_ack, cfg_err and scan_out must be known
at every edge of both clocks. From the first clk_fs edge after release at
which lane_clk is known low, it must stay known, its first rise must come
at least four clk_fs cycles later, and every later rise must follow the
one before by at least four clk_fs cycles.

2.3 Results
-----------

The results of ``make check-sim`` at commit e3c056e are given in the
following table. The pins are released at 177.600 ns, and the checks
start at 508.217 ns (372 clk_fs cycles later, set by the clk_cfg drain).

===================  ==========================  ==================
Output               Known from (ns)             Result
===================  ==========================  ==================
att_word             3.552                       known
clk_att              0.000                       known
lane_clk             240.648                     known
lane0..3_valid       247.752                     known
cfg_ack, cfg_err     8.436                       known
scan_out             0.000                       known
lane0..3_iq          247.752                     printed, not judged
===================  ==========================  ==================

lane_clk rose 575 times after release, and its shortest period was four
clk_fs cycles. The check passes. The simulation takes 0.4 s.

2.4 Band divided-clock reset
----------------------------

The bench also prints, without judging it, the value of each band's
rst_q_n at the first two band clk_q edges after the counters wrap to 0,
and whether the requantizer threshold is known at the end. In the run at
commit e9355a7 every band shows rst_q_n unknown at the first edge and low
at the second, and the threshold (QTHR) is known at the end. div_hold is
set while the band waits for its first sync, because the counter is
unknown in simulation until the sync loads it, so the clk_q logic takes
its reset from the second edge after the wrap even from an unknown start.

3 Divider phase
===============

3.1 Run
-------

``divider_phase_tb`` starts from unknowns and releases both resets as the
reset bench does. After the reset sequence it reads STATUS of every band,
writes 1 to DIVTEST of band L5 over the register port, reads STATUS
again, writes the resync bit of CMD, and reads STATUS a third time. It
then runs 64 more frames. It reads the counters of ``u_top_clocks`` and of
every band's ``u_band_clocks``, and each band's phase.

3.2 Checks
----------

The checks are:

* Every rise of a band's clk_q falls on a rise of its clk_h, in every
  band, from the first known top count to the end.
* All five counters are equal at every clk_fs falling edge from the end of
  the reset sequence, except band L5 between the DIVTEST write and 32
  clk_fs cycles after the CMD acknowledge. Band L5 must differ from the
  top in that window, so the slip is known to have happened.
* From the end of the reset sequence, the top counter steps by exactly one
  at every clk_fs edge, the top clk_q rises only on a step to a multiple of
  4, and the top clk_q and lane_clk rise exactly every four clk_fs cycles,
  through the resync.
* STATUS reads 0 in every band after reset and before the resync, and
  after the resync STATUS.slip is set in band L5 only.

3.3 Results
-----------

The counters and band phases printed by ``make check-sim`` at commit
e3c056e are given in the following table (p1 to p6 are the phases of
bands L1, L2, L5 and E6).

====================  ===  ==  ==  ==  ==  ==  ==  ==  ==  ===========
Event                 Top  L1  L2  L5  E6  p1  p2  p5  p6  Time (ns)
====================  ===  ==  ==  ==  ==  ==  ==  ==  ==  ===========
Before release        x    x   x   x   x   x   x   x   x   177.600
Reset sequence end    10   10  10  10  10  2   2   2   2   508.824
Before DIVTEST        14   14  14  14  14  3   3   3   3   753.912
After DIVTEST         0    0   0   1   0   0   0   0   0   840.936
Before resync         6    6   6   7   6   1   1   1   1   1073.592
After resync          9    9   9   9   9   2   2   2   2   1161.504
End                   13   13  13  13  13  3   3   3   3   2301.696
====================  ===  ==  ==  ==  ==  ==  ==  ==  ==  ===========

580 clk_q rises were checked in each band, and 505 periods each of the
top clk_q and lane_clk. STATUS.slip read 1 in band L5 only after the
resync. The check passes. The simulation takes 0.3 s.

4 Scan shift
============

4.1 Run
-------

``scan_shift_tb`` holds test_mode and scan_en at 1 with clk_fs at 10 ns,
the shift mode of the specification (section 3.3). It drives one
pseudo-random bit into every scan_in at each falling edge, for the longest
chain plus 512 bits, and then zeros until the last bit has left the
longest chain. scan_out is sampled 1 ns after each rising edge. Chain
lengths and polarities come from the band flow's chain report
(``reports/scan_chains.rpt``) and from the chain line of the top's
placement log. A chain without a report line fails. The top bench has
ten chains, eight through the bands and chains 8 and 9 of the top.

The kit's models cover the R cells only, so ``tests/sim/cell_models.py``
writes a copy in ``build/sim`` with L and SL modules renamed from them and
with 10 ps on every flip-flop output. Cell timing is off. A run of the
placed and routed band with zero flop delay, outside make, gave the same
result.

4.2 Checks
----------

After edge j, a chain of length L must show at its scan_out the bit taken
at edge j - L + 1, inverted for an inverted chain, for every edge from
the one that fills the chain to the end. The bench also finds the shortest
length and polarity that match the output alone and prints them beside
the report's.

4.3 Results
-----------

The results of ``make check-sim`` at commit e3c056e, on the netlists in
the build folder at that time, are given in the following table. The top
was read with the routed band netlist for its four bands, so it flushes
chains 0 to 7 through the bands and chains 8 and 9 through its own flops.
The top rows are from ``make check-scan-top`` on the placement of run T4,
where the clk_cfg flops first stood in chain 9.

==============  ==========  ======  ========  =====  ========  ========  =====
Netlist         Chain       Report  Polarity  Found  Polarity  Compared  Time
==============  ==========  ======  ========  =====  ========  ========  =====
Band, placed    0           1091    inverted  1091   inverted  1604      1.1 s
Band, placed    1           1090    true      1090   true      1605
Band, routed    0           1091    inverted  1091   inverted  1604      1.1 s
Band, routed    1           1090    true      1090   true      1605
Top, placed     0, 2, 4, 6  1091    inverted  1091   inverted  1806      2.1 s
Top, placed     1, 3, 5, 7  1090    true      1090   true      1807
Top, placed     8           1192    true      1192   true      1705
Top, placed     9           251     inverted  251    inverted  2646
==============  ==========  ======  ========  =====  ========  ========  =====

Every chain passes. The placed band is ``stages/6_place.v``, the routed
band ``stages/11_final.v`` and the top ``build/ddc_top/3_place.v``.

5 Bad inputs
============

Each check was seen to fail on the bad input in the following table, in
the same ``make check-sim`` run. The top's case was run with ``make
check-scan-top-case`` on the placement of run T4.

==============  ===================================  ======================================
Check           Bad input                            Outcome
==============  ===================================  ======================================
check-reset-x   ``sim_release_no_reset.patch``, the  lane_clk and every lane valid unknown
                release counter of ``top_clocks``    at 508.381 ns, after the reset
                without its reset                    sequence
check-dividers  ``sim_band_load_14.patch``, band     every band at count 9 against the
                counters that load 14 on sync        top's 10 at the end of the reset
                                                     sequence
check-scan      ``sim_chain_cut.py``, the scan       chain 1 with 816 of 1605 bits wrong,
                input of flop 545 of chain 1 tied    the first after edge 1089
                low in the placed band
check-scan-top  ``sim_chain_cut.py --chain 9``, the  chain 9 with 1828 of 2646 bits wrong,
                scan input of flop 125 of chain 9    the first after edge 250
                tied low in the placed top
==============  ===================================  ======================================

The patches are applied to a copy of ``rtl/`` under ``build/sim/cases``,
and each cut is made in a copy of the placed netlist.

6 Hand-off
==========

6.1 Checks
----------

``make handoff`` writes the integration views of both levels (Kandy-DDC
integration notes, section 2). It stops without a manifest in the cases
of the following table.

=======================  ===============================================================
Step                     Stops when
=======================  ===============================================================
Sources                  a final layout, view or SPEF of either level is missing or empty
Band views               the band views are those of the placed band
Top on the band views    the stamp that the top's synthesis took of the band views does
                         not match the views handed off
Parasitics               a band SPEF of a view session differs from the band's extraction
                         on any net in its connections, or by more than 0.1% in total,
                         ground or coupling capacitance or in resistance
Top timing view          a port driver is still set after the set_driving_cell lines of
                         the constraints are left out
Clock report             a session ends for any cause other than missed limits, or
                         writes no report
Manifest                 a file is missing or empty, names no library, cell, macro,
                         module or design of its level, or a GDS has another top cell,
                         an empty cell other than the SRAM, or no band layout merged
Folder                   the folder holds a file that the hand-off did not make
=======================  ===============================================================

6.2 Bad inputs
--------------

Each bad input of the following table was seen to stop its step with its
own message in one run of ``make handoff-cases`` on the layouts of runs
B14 and T10.

======================  ========================================  ========================================
Case                    Bad input                                 Message
======================  ========================================  ========================================
``handoff_driver``      ``handoff_driver.sdc``, a port driver     still sets a port driver after 0 lines
                        set inside a loop                         were left out
``handoff_band_views``  ``handoff_band_views.hash``, the stamp    the top in build/ddc_top was not built
                        of other band views                       on the band views in build/ddc_band/views
``handoff_spef_net``    ``handoff_spef_net.py``, the band's SS    is not the extraction of
                        SPEF with its first net's capacitances    build/ddc_band/stages/11_final.spef
                        raised by 1%
``handoff_no_cell``     ``handoff_no_cell.lib``, a timing view    has no cell ddc_top
                        without its cell
======================  ========================================  ========================================

A missing source and a stray file in the folder were also seen to stop
the hand-off, by hand and without a kept case. The top's functional
constraints of the T3 hand-off were read once by hand in a fresh session,
on the final database and SPEF at SS, without any message, and gave a
worst slack of +8.9 ps for setup and +36.1 ps for hold.

7 Release 2.0 checks
====================

Release 2.0 gates the clocks of register groups in the RTL and adds spare
cells (specification, section 16; floorplan derivation, section 8). The
checks of sections 2 to 6 run on the 2.0 RTL and layouts, and the
following ones are added.

===============================  ================================================================
Target                           Runs
===============================  ================================================================
``check-reset-x``                also every register clock gate: the generator
                                 (``scripts/gated_registers.py``) lists the gates and the
                                 registers on each gated clock from the RTL, and the bench holds
                                 every gate's enable and output and every gated register with a
                                 reset known after each reset, and prints the gated registers
                                 without one
``gate-activity``                the testbench's workload with a probe on every gate, which
                                 prints each gate's clock edges and enabled edges
``gate-identity``                every testbench run on the RTL of commit 8f99232 (release 1.1
                                 sources, no register clock gate) and on the current RTL, with
                                 the outputs of the top and of each band printed at every
                                 clk_fs edge; the traces and verdicts must be equal line by line
``gate-table``                   the gate table of the specification (section 16.4)
``gate-measured``                each gate's saving measured on the layouts beside the table's
                                 prediction (``doc/gate_measured.rst``)
``band-spares-check``,           the spare check on the placed databases (floorplan derivation,
``ddc_top-spares-check``         section 8)
``*-spares-check-final``         the same on each level's final database and DEF
``spare-list``                   the spare list of the integration notes from both placement
                                 records
``clock-report``                 also the gated and free sinks of every domain and level apart,
                                 and each gate's registers against the free mean
===============================  ================================================================

``make test`` runs the RTL checks, the gate activity and identity checks
and their bad inputs, ``make ci`` the spare checks on the placed
databases with theirs, and ``make signoff`` all of them on the final
layouts.

The kept bad inputs of release 2.0 are these. The four-state reset check
must fail on RTL with the reset term taken out of the release, window
position and register file gates (three patches) and on RTL whose held
data is cleared by a reset; the generator must stop on a gate whose
clock drives nothing and on a process that it cannot read. The divider
check must fail on RTL whose read data gate never opens. The activity
check must refuse a garbled log and a log without a gate's closing line,
the gate table a log without one gate, and the identity check a copy of
the RTL whose lane select gate loses its reset term. The spare check must
fail on a spare moved off its grid, an untied spare input, a spare
flip-flop in a chain and a missing database, at both levels, and the top
chain check on a spare flip-flop without the prefix. The spare list must
refuse a garbled record and a record without a cell kind, and the
measured table an activity without one gate's GCLK rate.

The identity check compares port traces of the four-state simulator,
whose nco_carry run failed on both RTLs until release 2.1 (five errors,
the same on each), because of the run's stimulus (Kandy-DDC testbench,
section 2.8). The check compares the verdicts and does not require a
pass; since the stimulus was mended every run passes on both RTLs.

The register port mends of commit 8a2b836 change the port's outputs on
purpose: read data and the row command error are kept through rst_fs_n,
and cfg_ack is held low while the port reset is asserted. The reference
takes the same mends, written for its own RTL, from
``tests/sim/identity_port.patch`` (``identity_port_ddc16.patch`` for the
16-tap reference of section 10.3). Without them the reset_cfg traces of
8a2b836 differ at 3,819 ns, where the reference answers the read cut by
the run's one-cycle rst_cfg_n, and the cut_access traces differ in the
reads across a rst_fs_n pulse (Kandy-DDC testbench, section 2.14).
With them every run of both parts gives equal traces and verdicts.

8 Release 2.1 checks
====================

Release 2.1 adds STATUS.QRAIL by a metal-only ECO on the 2.0 band
(specification, section 17). The checks of release 2.0 run again on the
ECO's layouts, netlists and patched sources, and those of the following
sections are added or changed.

8.1 ECO layouts
---------------

The checks that run on the ECO's layouts and sources are given in the
following table. They are part of ``make signoff``.

=============================  ================================================================
Target                         Runs
=============================  ================================================================
``eco-qrail-sim-rtl``          the four-state reset, divider phase and reset_phase runs on the
                               patched RTL
``eco-qrail-sim-bench``        the testbench's qinv_qrail run on the patched RTL in the
                               four-state simulator (also in ``make test``)
``eco-qrail-bench-case``       the 2.0 RTL under the patched bench and model, which must fail
                               the qrail run with the bench's own count of errors (also in
                               ``make test``)
``eco-qrail-bench-mutant``     the patched RTL with rail_step stuck at 1 in band L2 alone,
                               which must fail the qrail run with the bench's own count of
                               errors (also in ``make test``; Kandy-DDC testbench, section
                               2.13)
``eco-qrail-scan``             the scan shift through the ECO band's netlist with the chain
                               report that the ECO stage writes, alone and in the top's T19
                               netlist through all ten chains
``eco-qrail-scan-case``        the ECO band's netlist with the 2.0 chain report, whose chain 0
                               is two flip-flops short, which must fail
``eco-qrail-flat-timing``,     flat timing and the clock report at SS, TT and FF on the ECO
``eco-qrail-clock-report``     band's netlist and SPEF and the top's T19 files
``eco-qrail-vt-share``         the SLVT share of the ECO band and the top
``eco-qrail-top-case``         the top's DEF must carry the sum that the release 2.0 record
                               gives for T19, and a copy with one cell moved must be refused
=============================  ================================================================

The ECO stage itself stops when its start is not B23's DEF by the same
sum, when a term's net is not listed by the net finder, when a touched
net has wires above M4, and when the router leaves a violation. The net
finder's own check, the next state of the threshold registers against
their D nets, runs with every search.

8.2 Used spares
---------------

A metal-only ECO wires spare cells into new logic, so the spare rules no
longer hold for those cells. The ECO stage lists every spare it uses with
each signal pin and its net (``reports/spares_used.rpt`` of the ECO band,
``-`` for an open pin). When that list is given in ``SPARE_USED``, the
spare check and the band's floorplan check exempt exactly the listed
instances. The spare check holds each listed spare to the list instead.
Every listed pin must be on its listed net, and every pin other than the
supplies must be listed. The grid, the placement record and the dont_touch
rule (every spare gate flagged, the flip-flops free) still apply to the
listed spares, and every unlisted spare is held to all the release 2.0
rules. The floorplan check counts the listed flip-flops as chain flops,
names them in its chain and count lines, and leaves them out of the
balance of the chain lengths. A listed flip-flop on no chain fails, as
does an unlisted spare flip-flop on any chain. Both checks fail on a list
that is missing or cannot be read, that names no instance, or that names
an instance without the spare prefix. Without ``SPARE_USED`` both checks
behave as in release 2.0.

The floorplan check reads the placed database unless ``CHECK_DB`` names
another, and it always compares with the floorplan record of the placed
band. It takes every size and threshold flavour of the scan cell as a scan
flop, because power recovery swaps some of them. A chain ends only at a
scan output port, because on a routed band a hold buffer can separate QN
from the next scan input, and the trace then also reaches the output
ports behind QN. On the 2.0 placed band the chain trace and its counts
are unchanged.

The make targets are given in the following table.

==============================  ====================================================
Target                          Runs
==============================  ====================================================
``eco-qrail-spares-check``      the spare check on the ECO's final database and DEF
``eco-qrail-spares-cases``      the five bad inputs of the spare check and a missing
                                list
``eco-qrail-floorplan-check``   the floorplan check on the ECO's final database
``eco-qrail-floorplan-cases``   the three bad inputs of the floorplan check and a
                                missing list
==============================  ====================================================

Each bad input of the following table was seen to make its check end
with a FAIL line, in one run of each case target on the final database of
the QRAIL ECO. The spare cases are in ``tests/cases/spares_eco`` and the
floorplan cases in ``tests/cases/ddc_band_eco``. A case that changes the
list writes a changed copy to the temporary folder.

=========  ==================================  ==========================================
Check      Bad input                           First FAIL line
=========  ==================================  ==========================================
Spare      ``used_pin_moved``, the first       spare_0_0_aoi22_0/A1 is on qrail_read_n,
           listed input of a used gate moved   listed on qrail_address_n
           onto another used gate's output
           net
Spare      ``unlisted_gate_untied``, input A   spare_0_2_nand2_0/A is not tied by a spare
           of an unlisted spare NAND2 taken    tie cell
           off its tie onto a used gate's
           output net
Spare      ``unlisted_flop_chained``, an       spare_0_0_sdfh_0 is in a scan chain (SI
           unlisted spare flip-flop between    not tied)
           two chain neighbours
Spare      ``list_pin_dropped``, the list      spare_0_1_sdfh_0/SI is on _01961_ and not
           without its first SI line           in the used-spare list
Spare      ``list_names_logic``, the list      u_band_clocks.await_sync$_DFFE_PP_ of the
           with a chain flop and its           used-spare list is no spare
           connections added
Floorplan  ``spare_chained``, as               spare spare_0_0_sdfh_0 is on chain 0
           ``unlisted_flop_chained``
Floorplan  ``used_flop_bypassed``, the chain   used spare spare_0_1_sdfh_0 is on no chain
           led past a used spare flip-flop,
           whose SI is left open
Floorplan  ``list_names_logic``, as for the    u_band_clocks.await_sync$_DFFE_PP_ of the
           spare check                         used-spare list is no spare
=========  ==================================  ==========================================

The spare list of the integration notes marks the spares that the ECO
used, from the same list; it must refuse a list that names a spare the
band does not hold and a list with a garbled line
(``tests/cases/spares_used``).

9 Releases 1.1 and 1.2
======================

The release 1.1 and 1.2 checks (ECO and recovery layouts, arc, wire and
clock comparisons with the release before) ran at their release commits
and are described there; they are no longer part of the project's make
files. Release 2.0 builds QINV from the sources and runs the recovery as
each level's last flow stage.

10 Release 3.0 checks
=====================

The checks of sections 2 to 5 and 7 serve both parts. ``PART=ddc``, the
default, runs them on the committed sources and the 2.x layouts exactly as
before. ``PART=ddc16`` runs them on the 16-tap derivative: the patched copy
that ``make ddc16-sources`` writes to ``build/ddc16/src`` (eco/qrail and
then eco/ddc16 applied) and the ddc16 layouts. Every ddc16 check waits for
that copy.

10.1 Inputs by part
-------------------

Each check takes its names and files from the part's settings, as given in
the following table. The RTL list, the bench files, the bench define and
the run list come from the part's design description.

=====================  ======================================  ==============================================
Input                  ``PART=ddc``                            ``PART=ddc16``
=====================  ======================================  ==============================================
Design description     ``designs/ddc_top.json``                ``build/ddc16/src/designs/ddc16_top.json``
Bench define           none                                    ``DDC16``, on every run of the part
Top and band modules   ddc_top, ddc_band                       ddc16_top, ddc16_band
SRAM model             fakeram_256x128                         fakeram_256x64
Band netlists          ``build/ddc_band/stages``,              ``build/ddc16_band/stages``, the same stages
                       ``6_place.v`` and ``12_power.v``
Top netlist and log    ``build/ddc_top/3_place.v``, ``.log``   ``build/ddc16_top/3_place.v``, ``.log``
Band tails             none                                    30 top clk_fs flops after each band chain
Run list               twelve runs, qinv last                  twelve runs, qinv_qrail last
Identity reference     8f99232 (release 1.1, no clock gate)    63f8bba (first commit with the ddc16 sources)
Output folders         ``build/sim``, ``build/gates``          ``build/sim/ddc16_top``, ``build/gates/ddc16_top``
=====================  ======================================  ==============================================

The benches select ddc16_top or ddc16_band with the bench define, as the
testbench does. The scan bench ties coef_data to zero at either width. The
gated-register generator takes the part's top and band module names and
reads generate-if blocks with a constant condition, which the 16-tap
coefficient access uses to zero the staging words past a 64-bit row.

The top's band chains are derived from two reports. Top chain k is band
chain k mod 2 of the band's chain report, followed by the band tail of
chain k, as the placement log lists it (``scan: chain k ends with N top
clk_fs flops``). Its length is the band chain's length plus N, and an
odd N would turn its polarity. Chains 8 and 9 come from the log's chain
lines, as before. Without tail lines (``SCAN_BAND_TAIL`` of 0) the
lengths and polarities are those of release 2.x.

10.2 Targets
------------

The targets and their parts are given in the following table.

=========================================  ========================================  =========================================
Target                                     ``PART=ddc``                              ``PART=ddc16``
=========================================  ========================================  =========================================
``check-sim-rtl``, ``check-bench-nco``     as in sections 2 to 4                     the same on the 16-tap RTL and bench
``check-scan``                             placed and routed band, placed top        the same, band tails included
``check-sim-cases``                        fourteen bad inputs                       the same fourteen, ``gate_if_signal`` and
                                                                                     ``tail_cut``
``gate-activity``, ``gate-identity``       as in section 7                           the same, reference 63f8bba
and their cases
``gate-table``, ``gate-table-case``        as in section 7                           refused: the table rests on release
                                                                                     1.2's power of the 32-tap part
=========================================  ========================================  =========================================

The two bad inputs of the 16-tap part are a generate-if on a signal in its
coefficient access (``sim_gate_if_signal.patch``), on which the generator
must stop with its own message, and the placed top with the scan input of
the middle flop of the band tail of chain 0 tied low (``sim_chain_cut.py
--chain 0``, ``check-scan-tail-case``). The second runs wherever
``SCAN_BAND_TAIL`` is above 0.

10.3 Identity reference of the 16-tap part
------------------------------------------

The gate identity check of release 2.0 compares the gated RTL with the
ungated RTL of release 1.1. It cannot apply to the 16-tap part as such,
because that part was made from the gated 2.1 sources and no ungated
16-tap RTL exists. Its gates are those of 2.x, except the coefficient read
hold, which has one gate per 16 bits of the 64-bit row (four, against
eight), so the 2.x check covers the gating that the parts share.

For ``PART=ddc16`` the check therefore compares against the ddc16 copy of
commit 63f8bba, the first commit with the 16-tap sources, built from that
commit's own sources and patch sets in the order of the flow. In the run
of section 10.4 every RTL file that the runs read was byte for byte the
same as in that reference (the reference copy also still held the 32-tap
modules). The check passes for that reason and guards the part's
cycle behaviour against later changes of the shared sources and patch
sets. It is no proof of the gating. The bad input of section 7 (the lane
select gate without its reset term) was refused on the 16-tap RTL as well.

10.4 Results of the 16-tap part
-------------------------------

The results below come from ``make PART=ddc16 check-sim gate-checks
THREADS=4 TOP_THREADS=4`` at commit b34fb76, on the ddc16 band built at
that commit through power recovery (``12_power``) and the ddc16 top
through placement, in one build folder. Every check and every bad input
passed. At that commit the 30 top clk_fs flops of each band chain stood
ahead of the band's scan_in pin as a head, and the cut case was
``check-scan-head-case`` (``head_cut``). The tails of section 10.1 have
since replaced the heads with the same lengths and polarities. The run
times of each target, with every layout up to date, are given in the
following table.

=====================  =======  ========================================================
Target                 Time     Runs
=====================  =======  ========================================================
``check-sim-rtl``      3.8 s    reset_x 1.6 s, divider_phase 0.6 s, reset_phase 0.5 s
``check-scan``         3.2 s    placed band 0.5 s, routed band 0.7 s, placed top 1.0 s
``check-sim-cases``    15.1 s   thirteen bad inputs
``gate-checks``        32.1 s   workload activity, two kept logs, 24 identity runs and
                                the 24 of the identity case
=====================  =======  ========================================================

The four-state reset bench bound 143 register clock gates, the same 143
as the generator listed, with 156 gated registers (ddc16_top 43 gates and
52 registers, 33 of them with a reset; ddc16_band 100 gates and 104
registers, 40 with a reset). Every output became known at the same
instant as on the 32-tap part, and through rst_cfg_n alone 60 gated
registers of the other side were kept, 4 stayed unknown and 76 loaded
(8 unknown on the 32-tap part, which has four more read hold
registers). The divider table was the same as in section 3.3, event for
event, with 580 clk_q rises checked in each band and 14 accesses through
their gates. The reset_phase and nco_carry runs passed.

The scan results are given in the following table.

==============  ==========  ======  ========  =====  ========  ========
Netlist         Chain       Report  Polarity  Found  Polarity  Compared
==============  ==========  ======  ========  =====  ========  ========
Band, placed    0           852     true      852    true      1365
Band, placed    1           851     inverted  851    inverted  1366
Band, routed    0           852     true      852    true      1365
Band, routed    1           851     inverted  851    inverted  1366
Top, placed     0, 2, 4, 6  882     true      882    true      1407
Top, placed     1, 3, 5, 7  881     inverted  881    inverted  1408
Top, placed     8           888     true      888    true      1401
Top, placed     9           251     inverted  251    inverted  2038
==============  ==========  ======  ========  =====  ========  ========

The routed band is ``stages/12_power.v``. The top was read with it, and
each of chains 0 to 7 held 30 top flops, then stitched as a head, and a
band chain.

The same targets were run again after the merge at commit 3fc5b49, whose
band outline counts the spare groups (die 75.600 x 37.800 um), with the
band and top built afresh. Every check and bad input gave the same figures,
chain for chain and run for run. The ddc16 top was then placed on the
routed band views and routed to ``6_final``, and ``make PART=ddc16
check-scan-top check-scan-top-case check-scan-head-case
SCAN_TOP=build/ddc16_top/6_final.v`` passed all ten chains with the
lengths above (1.4 s) and refused both cuts of the routed top, still with
the heads. The scan shift and its cut case have not yet been run on the
tails. The top's chain check found the tails on the placed top of run
T21 (Kandy-DDC floorplan, section 9.7).

The activity run reported every one of the 143 gates. The identity check
gave equal traces and verdicts in all twelve runs, from 22,595 trace lines
(reset_cfg) to 228,520 (qinv_qrail), every verdict a pass. The bad inputs
were refused as in the following table.

=============================  ==========================================================
Bad input                      Outcome
=============================  ==========================================================
four reset patches             the same first failures as on the 32-tap part
generator cases                no load on u_cg_spare, unknown module item, and
                               ``reading is not a constant`` for ``gate_if_signal``
``band_load_14``,              band counts 9 against the top's 10, and no clock edge
``read_gate_shut``             through u_cg_read_data_low
``frame_ok_reset``             4 failures of the band_clocks.sv assertion at line 253
``chain_cut``                  chain 1 with 698 of 1366 bits wrong
``top_chain_cut``              chain 9 with 1368 of 2038 bits wrong
``head_cut``                   chain 0 with 742 of 1407 bits wrong
gate identity case             traces differ in cut_access
=============================  ==========================================================

10.5 The 32-tap part unchanged
------------------------------

The output of ``make -n`` for every 2.x simulation, gate and scan target,
for the ECO's simulation targets and for ``make test``, ``ci`` and
``signoff`` was compared with that of commits 8c00b89 and 95549f2, on an empty build
folder with a chain report and a placement log put in. Every 2.x command
was the same. The only difference was inside the ddc16 part of ``make
signoff``, whose simulation checks now read the 16-tap sources instead of
the 32-tap ones. ``make check-sim-rtl check-bench-nco``, the RTL bad inputs
and ``make gate-checks`` were run at b34fb76 and at 8c00b89, and printed the
same lines and wrote the same generated lists and traces, apart from line
numbers of the benches in the logs. The 2.x scan checks were not run,
because no 2.x layout was built in this build folder.

11 Flat timing and the clock report
===================================

``flat-timing`` reads both levels' netlists and extractions in one
session for each of SS and FF in func and shift, and reports the worst
slack by capture clock, by crossing between clocks or levels, over each
band exception and at the ADC pins. The run fails on an unconstrained
endpoint other than the forwarded clocks, on any negative setup or hold
slack among those it reports, and on ADC pins that no path times.
``clock-report`` reports insertion and skew by domain and level at SS,
TT and FF and fails on a missed limit. Both run in ``make signoff``
beside their bad inputs, which are given in the following table.

===========================  ===================================================  ==========================
Target                       Bad input                                            Expected message
===========================  ===================================================  ==========================
``flat-timing-cases``        a missing top SPEF                                   cannot read
\                            clk_cfg deleted (``flat_unclocked.tcl``)             unconstrained endpoints
\                            1,000 ps of clk_fs setup uncertainty at SS in func   misses in func SS
                             (``flat_setup_miss.tcl``)
\                            500 ps of clk_fs hold uncertainty at FF in shift     misses in shift FF
                             (``flat_hold_miss.tcl``)
``clock-report-cases``       a slow trunk, a late capture, a late clk_cfg tree,   limits missed, miss, and
                             clk_cfg deleted, test_mode free, a missing netlist   the reason of each
===========================  ===================================================  ==========================

12 Not checked
==============

The following were not run or not judged:

* One start state and one release instant. A second rst_fs_n during
  traffic, reset pulses of other widths and resets released apart are left
  to the top-level testbench, which runs in two states.
* The data outputs (lane0_iq to lane3_iq, cfg_rdata) after the reset. The
  lane nibbles are printed only, and no register is read back.
* Slips of bands other than L5, two slips before one resync, a slip that
  meets a STATUS clear, and the NCO strobe on the sync path.
* The divider checks on a netlist. They run on the RTL only.
* Scan capture, and shift with cell or wire delays. The shift runs in zero
  delay, so it shows connectivity and polarity but not hold in shift.
* The scan benches and the RTL benches in two-state simulation.
* The hand-off's timing views against the flat timing of the same
  layout, the band's hand-off constraints read again in a fresh session,
  and the abstract's pins against the GDS.
* The four-state reset and divider phase simulations on the netlists.
  They run on the RTL, and sign-off's equivalence ties each layout's
  netlist to its synthesis.
* Power at TT and FF by sign-off, which computes it at SS only. The TT
  and FF figures come from the recovery stage's own power tables on the
  stage's extraction.
* The gate identity check on netlists, and with other stimuli than the
  testbench's twelve runs. The gated registers without a reset are listed
  by the four-state run, not judged.
* Each gate's enable at its setup in the simulation: the enables are
  timed by sign-off and the flat timing, not simulated with delays.
* The measured saving of a gate that never opens on the workload: the
  table would have no rate to scale by, and every 2.0 gate opens on it.
* The layout part of the top's frozen table in release 2.1. Sign-off
  refuses a start DEF equal to the final one ("frozen.start is the final
  layout itself") and cannot read the layout tool's database, so its
  frozen check compares ports, netlist and clock tree with T19's
  netlist, and the placement, base layers, pins, outline and every layer
  rest on the DEF sum of ``eco-qrail-top-case``.
* The ECO's upper clamp in a run: no port stimulus reaches it
  (specification, section 5.8), so the mutant that sets QRAIL on an
  exact landing at 2^18 - 1 survives the bench, and the term rests on
  the equivalence checks.
* The new ECO paths with cell delays in simulation: they are timed by
  sign-off and the flat timing.
* The gating of the 16-tap part against an ungated RTL, which does not
  exist (section 10.3), and its gate table and measured savings.
* The scan shift and ``check-scan-tail-case`` on the 16-tap top with its
  band tails, which replaced the heads after the runs of section 10.4.
* The scan shift on the top after its power recovery (``7_power``) in
  the 16-tap part. As for the 32-tap part, ``check-scan-top`` reads the
  placed top, and the routed ``6_final`` was read once by hand
  (section 10.4).
