# ===========================================================================
# abstract.tcl : band LEF abstract, netlist and DEF for the top
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

load_stage [env_setting STAGE_DIR]/[env_setting VIEW_STAGE].odb

set views [env_setting VIEW_DIR]
file mkdir $views

# Every layer from M1 to M6 is blocked over the whole outline, so the top
# routes over the band on M7 and above only, whatever the band routes later.
write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
write_verilog $views/$::env(TOP).v
write_def $views/$::env(TOP).def
