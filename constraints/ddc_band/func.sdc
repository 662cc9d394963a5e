# ===========================================================================
# func.sdc : ddc_band functional mode constraints
# ===========================================================================

# Units: ps and fF

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode: dividers and clock gates in use
set_case_analysis 0 [get_ports test_mode]

# The flow reads this file with flow_sdc set and leaves scan_en free, so
# that hold repair sees the shift paths behind the clock gates while every
# divided clock keeps its period. The timing views leave it free as well,
# so that one view per corner carries the D and SI checks and the scan_out
# arcs for both of the top's modes.
if {![info exists ::flow_sdc] && ![info exists ::timing_view]} {
    # Functional mode: scan flops take their D input
    set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# clk_fs
# ---------------------------------------------------------------------------

create_clock -name clk_fs -period 888.889 [get_ports clk_fs]

set_clock_uncertainty -setup 27 [get_clocks clk_fs]
set_clock_uncertainty -hold 8 [get_clocks clk_fs]

# ---------------------------------------------------------------------------
# clk_h and clk_q
# ---------------------------------------------------------------------------

# clk_h is the complement of counter bit 0 and clk_q that of bit 1, so
# both rise at the clk_fs edge that steps the counter to a multiple of 4.
# Each is defined on the output of its test bypass mux, a gate after the
# divider register.
create_generated_clock -name clk_h -source [get_ports clk_fs] -edges {1 3 5} \
    [get_pins u_band_clocks.u_clock_mux_h.u_mux/Y]
create_generated_clock -name clk_q -source [get_ports clk_fs] -edges {1 5 9} \
    [get_pins u_band_clocks.u_clock_mux_q.u_mux/Y]

# The bypass inputs are off in func. Without this their clk_fs would make
# each divider output a gated data pin beside a clock.
set_disable_timing -from B1 -to Y \
    [get_cells {u_band_clocks.u_clock_mux_h.u_mux u_band_clocks.u_clock_mux_q.u_mux}]

set_clock_uncertainty -setup 53 [get_clocks clk_h]
set_clock_uncertainty -hold 8 [get_clocks clk_h]
set_clock_uncertainty -setup 107 [get_clocks clk_q]
set_clock_uncertainty -hold 8 [get_clocks clk_q]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

# Timing views are written without the port driver, because the view
# writer would otherwise add its delay to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# clk_fs ports, half of 888.889 ps on each side
# ---------------------------------------------------------------------------

set fs_inputs [get_ports {rst_n sync strobe run smp_data0* smp_data1* smp_ovr bus_we bus_re \
    bus_addr* bus_wdata* scan_in*}]
set fs_outputs [get_ports {bus_rdata* scan_out*}]
set fs_mean [at_mean_arrival clk_fs]

set_input_delay {*}$fs_mean -max 444.444 $fs_inputs
set_input_delay {*}$fs_mean -min 0 $fs_inputs
set_output_delay {*}$fs_mean -max 444.444 $fs_outputs
set_output_delay {*}$fs_mean -min 0 $fs_outputs

# scan_en is static in this mode, except in the flow, which leaves it free.
# Its own hold is not checked there: scan_en only changes in test, where
# test_mode is 1 and every register takes clk_fs through the bypass, so a
# hold check against the divided clocks of this mode is no check of any
# operating mode. The shift paths behind it (SI) stay timed.
if {[info exists ::flow_sdc] || [info exists ::timing_view]} {
    set_input_delay {*}$fs_mean -max 444.444 [get_ports scan_en]
    set_input_delay {*}$fs_mean -min 0 [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# clk_q ports, half of 3555.556 ps on each side
# ---------------------------------------------------------------------------

set q_inputs [get_ports coef_data*]
set q_outputs [get_ports {out_iq* out_valid}]
set q_mean [at_mean_arrival clk_q]

set_input_delay {*}$q_mean -max 1777.778 $q_inputs
set_input_delay {*}$q_mean -min 0 $q_inputs
set_output_delay {*}$q_mean -max 1777.778 $q_outputs
set_output_delay {*}$q_mean -min 0 $q_outputs

# ---------------------------------------------------------------------------
# Phase-held transfers to clk_h and clk_q
# ---------------------------------------------------------------------------

# Each exception below relaxes hold only. Its source registers load at a
# fixed divider step and the RTL asserts that they never change at a
# rising edge of the capturing clock, so the first change that can race a
# capture comes one launch-clock cycle after it. Setup stays single-cycle.

# Halfband 1 output pair, loaded at steps to an odd count (halfband_fs
# assertion: stable whenever count[0] falls, which is every clk_h edge)
set_multicycle_path -hold 1 -start -to [get_clocks clk_h] \
    -from [get_cells {u_halfband_fs.g_channel*.pair_even* u_halfband_fs.g_channel*.pair_odd*}]

# Slot of the slow clocks, loaded at steps to an odd count (band_clocks
# assertions: stable whenever count[0] falls, and every clk_q edge is a
# clk_h edge)
set_multicycle_path -hold 1 -start -to [get_clocks {clk_h clk_q}] \
    -from [get_cells u_band_clocks.slot*]

# Divided-clock reset, frame flag and clock gate enables, loaded at steps
# to an odd count (band_clocks assertion: stable whenever count[1] falls,
# which is every clk_q edge)
set_multicycle_path -hold 1 -start -to [get_clocks clk_q] \
    -from [get_cells {u_band_clocks.div_hold* u_band_clocks.frame_ok* \
        u_band_clocks.mac_enable* u_band_clocks.req_enable*}]

# Requantizer window settings, loaded at the step to 1 (requantizer
# assertion: stable whenever count[1] falls, which is every clk_q edge).
# The RTL asserts no load phase beyond that, so setup keeps one clk_fs cycle.
set_multicycle_path -hold 1 -start -to [get_clocks clk_q] \
    -from [get_cells {u_requantizer.window_length* u_requantizer.target* \
        u_requantizer.step* u_requantizer.start_threshold*}]

# Halfband 2 output pair, loaded at the clk_h edge between two clk_q edges
# (halfband_h assertion: stable whenever count[1] falls)
set_multicycle_path -hold 1 -start -to [get_clocks clk_q] \
    -from [get_cells {u_halfband_h.g_channel*.pair_even* u_halfband_h.g_channel*.pair_odd*}]

# Held copy of QINV, loaded at every step to 4p + 1 (requantizer assertion:
# stable whenever count[1] falls, which is every clk_q edge). Setup keeps
# one clk_fs cycle.
set_multicycle_path -hold 1 -start -to [get_clocks clk_q] \
    -from [get_cells u_requantizer.qinv_held*]
