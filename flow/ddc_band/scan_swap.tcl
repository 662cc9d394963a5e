# ===========================================================================
# scan_swap.tcl : replace every flip-flop by its scan twin
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]

load_stage [env_setting STAGE_DIR]/1_floorplan.odb

set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster [env_setting SCAN_CELL]]
set enable_net  [[$block findBTerm [env_setting SCAN_ENABLE]] getNet]
if {$enable_net eq "NULL"} { error "scan_swap.tcl: scan enable port drives no net" }

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# The new cell takes the name and the D, CLK and QN nets of the old one.
# SI stays open until the chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "DFFHQN*" $master]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { error "scan_swap.tcl: $name/$pin is open" }
        dict set nets $pin $net
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SE] connect $enable_net
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match "DFF*" [[$inst getMaster] getName]]} { incr left }
}
if {$left > 0} { error "scan_swap.tcl: $left flip-flops without a scan twin" }
puts "scan_swap: $swapped flip-flops now [env_setting SCAN_CELL]"

save_stage 2_scan_swap
