# ===========================================================================
# flat_hold_miss.tcl : flat timing case, clk_fs hold missed
# ===========================================================================

set_clock_uncertainty -hold 500 [get_clocks clk_fs]
