# ===========================================================================
# flat_unclocked.tcl : flat timing case, register port clock removed
# ===========================================================================

delete_clock [get_clocks clk_cfg]
