.. ===========================================================================
.. ddc_top_place.rst : top floorplan and placement, T1 and T2
.. ===========================================================================

==========================================
Top placement, T1 and T2
==========================================

1 Run T1
========

Run T1 took the top RTL at commit 266dcbd through synthesis (band
and SRAMs as black boxes), the floorplan with the M1 to M9 grid, the scan
swap, a first global placement, pin placement, the chain 8 stitch,
timing-driven global placement, port buffering, design repair and
detailed placement. It was made with ``make ddc_top-place ddc_top-picture
ddc_top-early`` at four threads, in about 15 s of flow time and 2 minutes
of early sign-off. The band was the stand-in abstract of 114.48 x 57.24
um, because the band flow had not written its views yet.

The results of the run are given in the following table (SS, ideal
clocks, placement parasitics).

================================  ==================
Item                              Value
================================  ==================
Logic cells and flip-flops        7,319 (1,442 flops)
Synthesized logic and flops       5,636
Die                               499.392 x 159.84 um
Strip utilization                 3.1% of 39,945 um2
Core utilization                  43.5% (macros included)
Channels                          10.368 um, 2.16 um to the bands
clk_fs WNS / TNS                  +46.6 / 0 ps
clk_att WNS                       +65.8 ps
clk_q WNS                         +281.5 ps
lane_clk WNS                      +1,679.5 ps
clk_cfg WNS                       +4,662.3 ps
Chain 8                           1,442 flops, true polarity at scan_out[8]
================================  ==================

2 Causes and fixes
==================

The first floorplan put the strip's top row against the bands. Its VSS
rail lay on the band obstruction and the grid reported a short:

.. code-block:: text

   [WARNING PDN-9522] The rail VSS (5.1840, 97.1910) - (494.2080, 97.2090)
   on M1 lies on an obstruction of macro u_band_e6.

A 2.16 um gap now separates the strip from the bands, and the rows are
cut 1.08 um around the SRAMs in both directions.

The chain first ran through the flops in location order only. With
scan_en free in the flow, each step between clk_cfg and another clock
became a crossing, and placement timing showed -602 ps on clk_cfg and
-196 ps on clk_q. The chain now takes the clk_fs flops, then clk_cfg,
then clk_q, and the flow leaves only its two steps into and out of
clk_cfg out of placement timing. In shift all of them run on clk_fs and
are timed there.

Placement at first drew almost all logic to the middle of the strip,
around the register bridge. Placement regions now hold the ADC capture,
AGC and attenuator flops west of the L1 SRAM, the lane registers east of
the E6 SRAM and the register port, bridge and divider below the middle
channel. The clk_fs worst path then moved to the AGC's histogram sums.

The early sign-off run first failed on exceptions without a reason right
beside them, on a scan_in budget that the limits do not give in func, and
on the stand-in band view, which had one Liberty for every corner. Every
exception now has its own comment, scan_in is bounded like an
asynchronous pin in func, and the stand-in has a view per corner.

The effect of the fixes, measured on the RTL of the time (before
a74dd5b), is given in the following table (ps).

=========================  ============  ============  ============
Item                       Before        Regions       Final RTL
=========================  ============  ============  ============
clk_fs WNS                 +3.9          -40.9         +46.6
clk_q WNS                  -196.1        +182.2        +281.5
clk_cfg WNS                -602.5        +4,713.1      +4,662.3
Early sign-off             FAIL          PARTIAL       PARTIAL
=========================  ============  ============  ============

The clk_fs figure before the fixes is from logic clustered next to the
bridge. With the regions, the west-end AGC held the worst path, at -40.9
ps on the earlier RTL. On 266dcbd the worst clk_fs path still runs
through the AGC's histogram sums: ``u_agc_wideband.histogram[6]`` drives
19.3 fF at a 188 ps slew into a chain of seven full adders that ends at
``u_agc_wideband.quarter_sum[15]`` (arrival 778.5 ps, 46.6 ps of slack).
The histogram sums take one clk_fs cycle for a ripple of full adders, so
this path is the first to watch once the clock tree adds its skew.

3 Sign-off and checks
=====================

``signoff run signoff/ddc_top.toml --early build/ddc_top/3_place.def``
was run with the stand-in band views on 266dcbd and ended SIGNOFF PARTIAL, the best
verdict of an early run. lock, placement (taps only), constrained,
exceptions and sdc passed in both modes:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 58 s
   PASS  exceptions   3 of 3 items passed, 58 s
   PASS  sdc          21 of 21 items passed, 58 s
   figures: timed_endpoints=8511 exceptions=23 excepted_endpoints=3388

The four band clk_q multicycles rest on the top's assertions
(``phase_aligned_*``, ``coef_multicycle_*`` and ``out_multicycle_*``),
which only the testbench runs. The timer shows 3,555.6 ps of setup and 0
ps of hold on coef_data, out_iq and out_valid. The floorplan check
(``make ddc_top-check-floorplan``) passed on the floorplan DEF, and it
failed on a copy in which one SRAM was turned to R0.

4 Not run
=========

The following were not run or not judged in this run:

* clock tree, hold repair, routing, parasitic extraction and the full
  sign-off run,
* timing against the band's own views, which do not exist yet,
* the shift mode with the stitched chain, beyond the early run's check of
  its constraints,
* the crossings, structure and equivalence checks of the scanned netlist.

5 Run T2 on the band views
==========================

Run T2 took the top RTL as committed at b47c779 through synthesis,
floorplan and placement on the views of band run B5, in place of the
stand-in abstract. It was made with ``make ddc_top-place
ddc_top-check-floorplan ddc_top-check-cases ddc_top-early`` at six
threads, in about 15 s of flow time and one minute of early sign-off.
The band is 88.020 x 44.010 um, so the band step became 98.064 um (the
first 0.432 um step that leaves 10 um between bands) and the die 392.688
x 146.880 um. The SRAMs stand at R180, 12.96 um into each band, facing
the coef_data pins.

The results are given in the following table (SS, ideal clocks,
placement parasitics).

================================  ====================================
Item                              Value
================================  ====================================
Logic cells and flip-flops        11,021 (9,578 logic, 1,443 flops)
Synthesized logic and flops       5,652 (4,209 logic, 1,443 flops)
Taps and end caps                 5,294
Die                               392.688 x 146.880 um
Strip utilization                 5.4% of 29,804 um2
Core utilization                  41.7% (macros included)
Channels                          10.044 um, 2.16 um to the bands
clk_fs WNS / TNS, hold WNS        +22.6 / 0 ps, +40.5 ps
clk_att WNS, hold WNS             +122.1 ps, +118.7 ps
clk_q WNS / TNS, hold WNS         +294.8 / 0 ps, +40.6 ps
lane_clk WNS                      +1,635.5 ps
clk_cfg WNS                       +4,666.1 ps
Chain 8                           1,443 flops, inverted at scan_out[8]
================================  ====================================

The first try gave scan_en the band's flow-only input delay of half a
clk_fs period. At the top scan_en also reaches the clk_cfg flops, so the
delay became a clk_fs to clk_cfg path of 222 ps, as these lines of its
path report show:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_fs)
   Endpoint:   u_coef_access.staging[99]$_DFFE_PP_   (clk_cfg)
                            -780.9   slack (VIOLATED)

The top's flow constraints now leave scan_en free with no input delay,
as the flow did before by removing its case analysis, and the shift mode
times it on clk_fs. The effect is given in the following table (ps).

=========================  ============  ============
Item                       First try     T2
=========================  ============  ============
clk_fs WNS                 -97.7         +22.6
clk_q WNS                  -199.3        +294.8
clk_cfg WNS                -780.9        +4,666.1
Logic cells                9,892         9,578
=========================  ============  ============

The worst clk_fs path runs from the bridge's ``take`` flop through the
read-back select into ``u_reg_bridge.read_data[16]`` (+22.6 ps), ahead
of the AGC histogram sums (+39.2 ps). The worst clk_q path starts at the
clk_fs flop ``u_top_clocks.divided_reset`` and ends at the lane
registers, with one clk_fs period (+294.8 ps).

Placement added about 5,400 buffers to the 5,652 synthesized cells, and
the standard-cell area rose to 1,442 um2 against 1,048 um2 in T1. Most of
them lie in the corridor above the SRAMs, along the sample pipeline and
the band register bus, where the timing-driven placement repaired long
clk_fs wires. The strip is 5.4% full, so they cost no routing room, but
their cause has not been traced further.

The floorplan check passed on T2's floorplan DEF, and it rejected both
kept bad inputs, an SRAM turned to R0 and two bands swapped. The early
sign-off run on the placed DEF ended SIGNOFF PARTIAL with lock, placement
(taps only), constrained, exceptions and sdc passing:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 50 s
           note: 8 scan pins have no driver yet, which only an early run allows
   PASS  sdc          21 of 21 items passed, 50 s
   PASS  exceptions   3 of 3 items passed, 50 s
   figures: timed_endpoints=8523 exceptions=23 excepted_endpoints=3390

The eight scan pins are scan_out[0] to scan_out[7], which the bands
drive. The band views are written in the functional mode, where scan_out
is constant and has no arc.

The following were not run or not judged in T2:

* clock tree, hold repair, routing, parasitic extraction, drop analysis
  and the full sign-off run,
* the band's own clock tree and routing: its views are placement-stage
  views with ideal clocks and placement parasitics,
* flat timing across the band boundary,
* the shift mode through the bands, which have no scan arcs in their
  views,
* the equivalence, crossings and structure checks of the placed top.
