# ===========================================================================
# place_initial.tcl : first global placement, for scan stitching
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

load_stage [env_setting STAGE_DIR]/3_pdn.odb

# Wirelength-driven only: this placement orders the scan chains and is
# then thrown away by the timing-driven placement.
global_placement -density [env_setting PLACE_DENSITY] -random_seed [env_setting PLACE_SEED] \
    -skip_io

save_stage 4_place_initial
