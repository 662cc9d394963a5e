.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

==========================================
Kandy-DDC integration notes
==========================================

1 Block
=======

Kandy-DDC is delivered as one hard block, ``ddc_top``, with the four band
partitions and the four SRAMs placed inside it. The chip sees only the
top's ports, listed in the interface document, section 1. Supplies are
VDD and VSS on M9, and the block routes signals on M1 to M7.

2 Clocks
========

clk_fs enters on the west edge from the ADC and must run whenever the
block is powered, because the dividers and the reset synchronizers run on
it. clk_cfg is asynchronous to clk_fs and may stop while rst_cfg_n is
low. clk_att and lane_clk are forwarded from inside the block, so the
attenuator word and the lanes are timed against them at the pins and not
against clk_fs. The correlator must take the lanes on lane_clk, which
never has a period below 3,556 ps, including at reset release and resync.

3 Start-up
==========

The normal sequence after power-up is:

1. Hold rst_fs_n and rst_cfg_n low for at least 100 ns with clk_fs and
   clk_cfg running, then release both.
2. Wait until the register port answers without cfg_err (about 200 ns).
3. Load each band's coefficient sets through COEF_DATA0 to COEF_DATA3 and
   COEF_CMD. SRAM contents are undefined after power-up and are kept
   through rst_fs_n.
4. Program FREQ, PHASE and the requantizer registers of each band, and
   write CMD.strobe so that all bands start from their programmed phase
   in the same frame.
5. Set the AGC registers and AGC_CTRL.enable.
6. Write SET and RUN. Each band starts at a frame boundary, and its lane
   carries valid outputs from then on.

A coefficient set can be changed while a band runs by writing SET, which
takes effect at a frame boundary. Rows of a running band cannot be
written: stop the band, write the rows, and start it again.

4 Timing at the pins
====================

The ADC must hold adc_data0, adc_data1 and adc_ovr valid from 578 ps to
100 ps after the next clk_fs edge at the pin. The attenuator word changes
up to 578 ps after clk_att at the pin, and the lanes up to 1.6 ns after
lane_clk at the pin. The register port allows 4.0 ns in and out of the
10 ns clk_cfg period.

5 Test
======

In scan shift, test_mode and scan_en are high, clk_fs runs at 100 MHz and
every divided clock is bypassed. The nine chains run from scan_in[k] to
scan_out[k]. Chains 0 to 7 pass through the bands (two each, L1 first)
and chain 8 holds the top's own flip-flops. Scan flip-flops have QN only,
so a chain may deliver its data inverted. The chain report of the scan
step gives each chain's length and polarity. In functional mode test_mode must
be low, and the scan outputs are then held low.

6 Power
=======

The static drop is shared as 1.0% of the supply inside each band and 2.0%
in the top's grid, 3% in all. The chip's bumps must reach the block's M9
straps at a pitch of 50 um or less for each rail, as the block's own
analysis assumed.
