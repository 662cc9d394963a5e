# ===========================================================================
# place.tcl : ddc_top scan stitching and placement
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

load_stage [env_setting STAGE_DIR]/1_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set density [env_setting PLACE_DENSITY]

source [file join [file dirname [info script]] guide.tcl]

# ---------------------------------------------------------------------------
# First placement, pins and chain 8
# ---------------------------------------------------------------------------

global_placement -skip_io -density $density

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# In shift every flop runs on clk_fs. The chain's steps into and out of
# clk_cfg are clock crossings only in this flow view, where scan_en is
# free, so they are left out of placement timing and timed in shift.
foreach step $domain_steps {
    lassign $step from_rank to_rank name
    if {$from_rank == 1 || $to_rank == 1} { set_false_path -through [get_pins $name/SI] }
}

# ---------------------------------------------------------------------------
# Timing-driven placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $density

estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
source [file join [file dirname [info script]] reports.tcl]

save_stage 3_place
