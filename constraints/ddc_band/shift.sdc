# ===========================================================================
# shift.sdc : ddc_band scan shift mode constraints
# ===========================================================================

# Units: ps and fF

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Both clock muxes select clk_fs, so clk_h and clk_q carry the test clock,
# and every clock gate is held open.
set_case_analysis 1 [get_ports test_mode]

# The timer passes no edge through a clock gate whose SE is held at 1, so
# the flow reads this file with flow_sdc set and leaves scan_en free, and
# hold repair sees the gated registers. Sign-off holds it.
if {![info exists ::flow_sdc]} {
    set_case_analysis 1 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# clk_fs at the 100 MHz test rate
# ---------------------------------------------------------------------------

create_clock -name clk_fs -period 10000 [get_ports clk_fs]

set_clock_uncertainty -setup 300 [get_clocks clk_fs]
set_clock_uncertainty -hold 8 [get_clocks clk_fs]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Ports, half of the 10 ns test clock on each side
# ---------------------------------------------------------------------------

set shift_inputs [get_ports {rst_n sync strobe run smp_data0* smp_data1* smp_ovr bus_we bus_re \
    bus_addr* bus_wdata* coef_data* scan_in*}]
set shift_outputs [get_ports {bus_rdata* out_iq* out_valid scan_out*}]
set fs_mean [at_mean_arrival clk_fs]

set_input_delay {*}$fs_mean -max 5000 $shift_inputs
set_input_delay {*}$fs_mean -min 0 $shift_inputs
set_output_delay {*}$fs_mean -max 5000 $shift_outputs
set_output_delay {*}$fs_mean -min 0 $shift_outputs
