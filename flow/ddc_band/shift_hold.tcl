# ===========================================================================
# shift_hold.tcl : hold repair in scan shift mode on the built tree
# ===========================================================================

source [file join [file dirname [info script]] .. common corners.tcl]

# The flow constraints are func, whose phase-held hold multicycles also
# cover the shift paths that start at those registers. In shift every
# divided tree hangs on clk_fs through its bypass, and these paths keep
# their full hold check, so they are repaired here on the shift
# constraints, with scan_en free, before the func repairs go on.
read_corner_views
read_db [env_setting STAGE_DIR]/7_cts.odb
apply_layer_settings
set ::flow_sdc 1
read_constraints_checked [env_setting SHIFT_SDC]
apply_clock_wires
estimate_parasitics -placement

slack_summary 8_shift_tree
repair_timing -hold -hold_margin [env_setting HOLD_MARGIN]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
slack_summary 8_shift

save_stage 8_shift
