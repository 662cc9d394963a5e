# ===========================================================================
# flat_setup_miss.tcl : flat timing case, clk_fs setup missed
# ===========================================================================

set_clock_uncertainty -setup 1000 [get_clocks clk_fs]
