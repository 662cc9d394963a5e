# ===========================================================================
# eco.tcl : ddc_top timing repair on the routed database
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. common reroute.tcl]

# One round of repair on the routed database, from stage ECO_FROM to
# ECO_TO, on the constraints of ECO_MODE: hold in shift first, then setup
# and hold in the flow's func view.
set from    [env_setting ECO_FROM]
set to      [env_setting ECO_TO]
set mode    [env_setting ECO_MODE]
set sdc     [expr {$mode eq "shift" ? [env_setting SHIFT_SDC] : [env_setting FLOW_SDC]}]

read_top_corner_views
read_db [env_setting STAGE_DIR]/$from.odb
apply_layer_settings

set reports [env_setting REPORT_DIR]

# ---------------------------------------------------------------------------
# Extracted wires
# ---------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so both corners read one SPEF.
proc extracted_timing {name sdc} {
    set spef [env_setting STAGE_DIR]/$name.spef
    extract_parasitics -ext_model_file [env_setting KIT_RCX]
    write_spef $spef
    read_spef -corner SS $spef
    read_spef -corner FF $spef
    read_top_constraints $sdc
}

extracted_timing ${to}_before $sdc
slack_summary ${to}_before
report_checks -path_delay max -group_path_count 10 -format end -scenes SS > $reports/${to}_before.setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -scenes FF > $reports/${to}_before.hold.rpt

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Every cell is recorded, so that the nets of new, moved or resized cells
# lose their wires before the router takes them again.
set before [placement_state]

global_route -start_incremental
if {$mode ne "shift"} { repair_timing -setup -setup_margin [env_setting ECO_SETUP_MARGIN] }
repair_timing -hold -hold_margin [env_setting ECO_MARGIN]

# Hold buffers on long nets broke the slew limit at SS (run T8: 130 pins
# in shift, up to 559 ps against 320), so the slew and load limits are
# repaired behind them. test_mode is a constant in both modes'
# constraints, so the timer gives its net no slew and repair passes it by,
# while sign-off measures it (run T17: 357 ps at u_band_l2/test_mode
# against 294 ps, behind one BUFx2 on 47.5 fF). Repair sees that net with
# the case analysis lifted, and the mode's value is set again after it.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports test_mode]
detailed_placement

reroute_changed_nets $before $reports/$to.congestion.rpt $reports/$to.drc.rpt "after repair"

global_connect
check_placement -verbose
save_stage $to

extracted_timing $to $sdc
slack_summary $to
