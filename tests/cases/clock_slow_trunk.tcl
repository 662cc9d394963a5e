# ===========================================================================
# clock_slow_trunk.tcl : clock report case, far band's trunk buffer slowed
# ===========================================================================

set_assigned_delay -cell -from [get_pins trunk_u_band_e6_buffer/A] -to [get_pins trunk_u_band_e6_buffer/Y] 150
