# ===========================================================================
# eco_final.tcl : QRAIL ECO database, timing on extracted wires
# ===========================================================================

source [file join [file dirname [info script]] .. common corners.tcl]

read_corner_views
read_physical_views
read_def [env_setting ECO_FINAL_DEF]
apply_layer_settings

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Flags of the 2.0 database
# ---------------------------------------------------------------------------

# A DEF carries no dont_touch, so the 2.0 flags are set again: the scan
# enable tree and every spare gate with its tie net. Spare flip-flops stay
# free, used or not, as the tree builder needs them.
set flagged_insts 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set flop [expr {[[$inst getMaster] getName] eq [env_setting SPARE_FLOP]}]
    if {[string match scan_en_buf_* $name] || ([string match [env_setting SPARE_PREFIX]* $name] && !$flop)} {
        $inst setDoNotTouch 1
        incr flagged_insts
    }
}
set flagged_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match scan_en_tree_* $name] || [string match [env_setting SPARE_PREFIX]*_tie $name]} {
        $net setDoNotTouch 1
        incr flagged_nets
    }
}
puts "eco: dont_touch on $flagged_insts cells and $flagged_nets nets"

check_placement -verbose
check_supplies

set out [env_setting STAGE_DIR]
write_db $out/eco_final.odb
write_verilog $out/eco_final.v
file copy -force [env_setting ECO_FINAL_DEF] $out/eco_final.def

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

set spef $out/eco_final.spef
extract_parasitics -ext_model_file [env_setting KIT_RCX]
write_spef $spef
read_spef $spef
read_constraints_built

clock_summary eco_final
slack_summary eco_final
