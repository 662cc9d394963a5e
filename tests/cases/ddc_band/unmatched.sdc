# ===========================================================================
# unmatched.sdc : bad input, an exception on a register that is not there
# ===========================================================================

set_false_path -from [get_pins u_band_clocks.no_such_register/QN]
