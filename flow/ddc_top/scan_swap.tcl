# ===========================================================================
# scan_swap.tcl : replace the top's flip-flops by scan flip-flops
# ===========================================================================

set scan_master [$db findMaster [env_setting SCAN_CELL]]
set scan_enable [$block findNet scan_en]
if {$scan_master eq "NULL"} { error "scan_swap.tcl: no master [env_setting SCAN_CELL]" }
if {$scan_enable eq "NULL"} { error "scan_swap.tcl: no scan_en net" }

# The scan cell has QN only, like the flops that synthesis maps, so every
# register keeps its name and polarity. SI is left open until stitching.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "DFFHQN*" [$master getName]]} continue

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

global_connect
puts "scan: $swapped flip-flops swapped for [$scan_master getName]"
