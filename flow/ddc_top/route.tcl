# ===========================================================================
# route.tcl : ddc_top detailed route
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]

load_top_stage [env_setting STAGE_DIR]/5_grt.odb

set reports [env_setting REPORT_DIR]

# Guides again from the repaired placement, with the same settings
set_global_routing_layer_adjustment [env_setting SIGNAL_LAYERS] [env_setting ROUTE_ADJUSTMENT]
global_route -congestion_report_file $reports/5_route.congestion.rpt

# The router's own count at its end must be zero.
with_output_to_variable text { detailed_route -output_drc $reports/5_route.drc.rpt -verbose 1 }
puts $text
set counts [regexp -all -inline {Number of violations = ([0-9]+)} $text]
if {[llength $counts] == 0} { error "route.tcl: the router gave no violation count" }
set markers [lindex $counts end]
puts "route: $markers router violations"
if {$markers > 0} { error "route.tcl: $markers router violations remain" }

save_stage 5_route
