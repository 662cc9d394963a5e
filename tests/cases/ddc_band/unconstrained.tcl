# ===========================================================================
# unconstrained.tcl : bad input, out_valid without an output delay
# ===========================================================================

unset_output_delay -clock clk_q [get_ports out_valid]
