# ===========================================================================
# pin_north.tcl : bad input, a scan output pin moved to the north edge
# ===========================================================================

set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {scan_out[1]} -layer M3 -pin_size {0.018 0.144} -force_to_die_boundary \
    -location [list [expr {[$die xMax] / 2000.0 + 0.009}] [expr {[$die yMax] / 1000.0 - 0.072}]]
