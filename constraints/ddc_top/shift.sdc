# ===========================================================================
# shift.sdc : ddc_top scan shift mode constraints
# ===========================================================================

# Units: ps and fF

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode: every clock_mux selects clk_fs
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops shift and every clock_gate is open. The timer
# passes no edge through a clock gate whose SE is held at 1, so the flow
# reads this file with flow_sdc set and leaves scan_en free, and hold
# repair sees the gated registers. Sign-off holds it.
if {![info exists ::flow_sdc]} {
    set_case_analysis 1 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# clk_fs and the forwarded clocks
# ---------------------------------------------------------------------------

create_clock -name clk_fs -period 10000 [get_ports clk_fs]

create_generated_clock -name clk_att -source [get_ports clk_fs] -divide_by 1 \
    [get_ports clk_att]

# lane_clk carries clk_fs through the bypassed top divider
create_generated_clock -name lane_clk -source [get_ports clk_fs] -divide_by 1 \
    [get_ports lane_clk]

set_clock_uncertainty -setup 300 [get_clocks {clk_fs clk_att lane_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_fs clk_att lane_clk}]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Every port against the test clock
# ---------------------------------------------------------------------------

set test_inputs [all_inputs -no_clocks]
set test_outputs {}
foreach port [all_outputs] {
    if {[get_name $port] ni {clk_att lane_clk}} { lappend test_outputs $port }
}
set fs_mean [at_mean_arrival clk_fs]

set_input_delay {*}$fs_mean -max 4000 $test_inputs
set_input_delay {*}$fs_mean -min 0 $test_inputs
set_output_delay {*}$fs_mean -max 4000 $test_outputs
set_output_delay {*}$fs_mean -min 0 $test_outputs
