# ===========================================================================
# place.tcl : ddc_top scan stitching and placement
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
source [env_setting PNR_HOOKS]

load_stage [env_setting STAGE_DIR]/1_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set density [env_setting PLACE_DENSITY]

# No repair from here on buffers against crosstalk alone.
set_repair_rules

source [file join [file dirname [info script]] guide.tcl]

# ---------------------------------------------------------------------------
# First placement, pins and chains 8 and 9
# ---------------------------------------------------------------------------

global_placement -skip_io -density $density

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------

insert_spares
write_spare_report [env_setting SPARE_REPORT] 3_place

# ---------------------------------------------------------------------------
# Timing-driven placement
# ---------------------------------------------------------------------------

# Port buffers go in first, so that the placer spreads them with the rest.
# Placement is routability-driven, aimed at 90% of the routing capacity:
# in run T8 the register port and its 70 port buffers packed at the west
# edge of their region, one track over in global routing.
buffer_ports
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 \
    -density $density

estimate_parasitics -placement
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
