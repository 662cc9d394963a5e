# ===========================================================================
# check_floorplan.tcl : band floorplan, pins, grid and scan chain check
# ===========================================================================

source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] used_spares.tcl]

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

set target_utilization 0.58
set utilization_slack  0.01
set target_aspect      2.0
set top_layer          M6
set supply_layers      {M1 M2 M5 M6}
set supply_pin_layer   M6
set chain_count        2
set upright            {R0 MX MY R180}

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "check_floorplan: FAIL $text"
}
proc pass {text} { puts "check_floorplan: ok   $text" }

proc layer_number {name} {
    if {![regexp {^M([0-9]+)$} $name -> number]} { error "check_floorplan.tcl: no metal layer $name" }
    return $number
}

# The placed database by default. Chains and spares can also be checked on
# a later one, with the floorplan record of the placed band.
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
    set source $::env(CHECK_DB)
} else {
    set source [env_setting STAGE_DIR]/6_place.odb
}
load_stage $source
puts "check_floorplan: $source"
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A kept bad input changes the design or the settings here.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check_floorplan: case $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $target_aspect) > 0.01} {
    fail [format "outline is %.3f:1, not %.1f:1 with the long edge horizontal" $aspect $target_aspect]
} else {
    pass [format "outline %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
}

set record {}
set channel [open [env_setting REPORT_DIR]/floorplan.txt]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { dict set record {*}$line }
}
close $channel
foreach key {utilization core_width_um core_height_um} {
    if {![dict exists $record $key]} { error "check_floorplan.tcl: floorplan record lacks $key" }
}
set start [dict get $record utilization]
if {abs($start - $target_utilization) > $utilization_slack \
        || abs([env_setting CORE_UTILIZATION] - $target_utilization) > 1e-6} {
    fail [format "starting utilization %.1f%% (setting %s), target %.0f%%" \
        [expr {100 * $start}] [env_setting CORE_UTILIZATION] [expr {100 * $target_utilization}]]
} else {
    pass [format "starting utilization %.1f%% with scan flops" [expr {100 * $start}]]
}
if {abs([$core dx] / double($dbu) - [dict get $record core_width_um]) > 0.001
        || abs([$core dy] / double($dbu) - [dict get $record core_height_um]) > 0.001} {
    fail "core differs from the one sized at the floorplan"
}

# ---------------------------------------------------------------------------
# Keep-outs and orientation
# ---------------------------------------------------------------------------

set outside 0
set turned  0
set unplaced 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { incr outside }
    if {[$inst getOrient] ni $upright} { incr turned }
}
if {$unplaced} { fail "$unplaced instances unplaced" }
if {$outside} { fail "$outside instances in the margin outside the core" } else { pass "every instance inside the core" }
if {$turned} { fail "$turned instances turned by 90 degrees" } else { pass "no instance turned by 90 degrees" }

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pin_layer [env_setting PIN_LAYER]
set expected {}
foreach name [env_setting PIN_ORDER] {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pin [$bterm getName]
        if {$pin eq $name} {
            lappend bits [list -1 $pin]
        } elseif {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base bit] && $base eq $name} {
            lappend bits [list $bit $pin]
        }
    }
    set bits [lsort -integer -index 0 $bits]
    if {$name eq "coef_data" && [env_setting COEF_ORDER] eq "descending"} { set bits [lreverse $bits] }
    lappend expected {*}[lmap bit $bits { lindex $bit 1 }]
}

set placed {}
set off_edge 0
set wrong_layer 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { fail "[$bterm getName] has [llength $bpins] pin shapes"; continue }
    foreach box [[lindex $bpins 0] getBoxes] {
        if {[$box yMin] != [$die yMin]} { incr off_edge }
        if {[[$box getTechLayer] getName] ne $pin_layer} { incr wrong_layer }
        lappend placed [list [$box xMin] [$bterm getName]]
    }
}
set placed [lmap pin [lsort -integer -index 0 $placed] { lindex $pin 1 }]
if {$off_edge} { fail "$off_edge pins off the south edge" } else { pass "[llength $placed] pins on the south edge" }
if {$wrong_layer} { fail "$wrong_layer pins not on $pin_layer" }
if {$placed ne $expected} {
    fail "pin order west to east differs from the order for the strip"
} else {
    pass "pin order matches the strip below"
}

# ---------------------------------------------------------------------------
# Layers and supply grid
# ---------------------------------------------------------------------------

foreach setting {SIGNAL_LAYERS CLOCK_LAYERS} {
    lassign [split [env_setting $setting] -] low high
    if {[layer_number $high] > [layer_number $top_layer] || [layer_number $low] < 1} {
        fail "$setting [env_setting $setting] leaves M1 to $top_layer"
    } else {
        pass "$setting [env_setting $setting]"
    }
}

foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "no $name net"; continue }
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    set layers [lsort [dict keys $layers]]
    if {$layers ne [lsort $supply_layers]} {
        fail "$name straps on $layers, not on $supply_layers"
    } else {
        pass "$name grid on $layers"
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
        }
    }
    if {[dict keys $pin_layers] ne [list $supply_pin_layer]} {
        fail "$name pins on [dict keys $pin_layers], not on $supply_pin_layer"
    }
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Power recovery can swap a scan flop to another size or threshold
# flavour, so every variant of the scan cell counts.
set scan_cell [env_setting SCAN_CELL]
regexp {^([A-Z0-9]+)x} $scan_cell -> scan_function
proc scan_flop {master} {
    return [regexp "^${::scan_function}x\[0-9p\]+_" $master]
}

# Spare flops stay out of the chains and the count, except the spares
# that an ECO lists as used, which count as chain flops.
set spare_prefix [env_setting SPARE_PREFIX]
set used_flops {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    foreach name [dict keys [read_used_spares $::env(SPARE_USED)]] {
        set inst [$block findInst $name]
        if {![string match "${spare_prefix}*" $name]} {
            fail "$name of the used-spare list is no spare"
        } elseif {$inst eq "NULL"} {
            fail "$name of the used-spare list is not in the database"
        } elseif {[scan_flop [[$inst getMaster] getName]]} {
            lappend used_flops $name
        }
    }
}

set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[scan_flop $master]} {
        if {[string match "${spare_prefix}*" $name] && $name ni $used_flops} { incr spare_flops } else { incr flops }
    }
    if {[string match "DFF*" $master]} { fail "$name is not a scan flop" }
}

# Buffers and inverters, clock inverters among them, are followed only
# where the net itself reaches no scan input. Only a scan output port ends
# a chain, because on a routed band a hold buffer can part QN from the
# next SI, and the trace then also passes the inverters behind QN that
# drive output ports.
proc chain_successors {net {descend 1}} {
    set found {}
    set through {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string first "[env_setting SCAN_OUT]\[" [$bterm getName]] == 0} {
            lappend found [list port $bterm 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[scan_flop $master] && $pin eq "SI"} {
            lappend found [list flop $inst 0]
        } elseif {[string match "scan_out_gate_*" [$inst getName]]} {
            lappend found [list gate $inst 0]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            lappend through $inst
        }
    }
    if {[llength $found] || !$descend} { return $found }
    foreach inst $through {
        set inverted [regexp {^(CK)?INV} [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach next [chain_successors [$iterm getNet] 1] {
                lset next 2 [expr {[lindex $next 2] ^ $inverted}]
                lappend found $next
            }
        }
    }
    return $found
}

proc gate_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

if {[env_setting SCAN_CHAINS] != $chain_count} { fail "SCAN_CHAINS is [env_setting SCAN_CHAINS], not $chain_count" }
set seen 0
set lengths {}
set balanced {}
set chained {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "[env_setting SCAN_IN]\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "scan_in\[$chain\] drives nothing"; continue }
    set net    [$bterm getNet]
    set length 0
    set flips  0
    set last   ""
    set ended  ""
    set joined {}
    while {$ended eq ""} {
        set next [chain_successors $net]
        if {[llength $next] != 1} { set ended "a net with [llength $next] chain loads"; break }
        lassign [lindex $next 0] kind object inverted
        set flips [expr {$flips ^ $inverted}]
        switch $kind {
            flop {
                incr length
                set last [$object getName]
                if {$last in $used_flops} {
                    lappend joined $last
                } elseif {[string match "${spare_prefix}*" $last]} {
                    fail "spare $last is on chain $chain"
                }
                set net [[$object findITerm QN] getNet]
                set flips [expr {$flips ^ 1}]
                if {$net eq "NULL"} { set ended "an open QN" }
            }
            gate {
                set net [gate_output $object]
                if {$net eq "NULL"} { set ended "an open scan output gate" }
            }
            port { set ended [$object getName] }
        }
        if {$length > 1000000} { set ended "a loop" }
    }
    lappend lengths $length
    lappend balanced [expr {$length - [llength $joined]}]
    lappend chained {*}$joined
    incr seen $length
    set with [expr {[llength $joined] ? ", used spares $joined" : ""}]
    if {$ended ne "[env_setting SCAN_OUT]\[$chain\]"} {
        fail "chain $chain ends at $ended after $length flops$with"
    } elseif {[string match "*stage1*" $last]} {
        fail "chain $chain ends on the synchronizer stage $last"
    } else {
        pass "chain $chain: $length flops$with, [expr {$flips ? {inverted} : {true}}], ends on $last"
    }
}
foreach name $used_flops {
    if {$name ni $chained} { fail "used spare $name is on no chain" }
}
set with [expr {[llength $used_flops] ? " with [llength $used_flops] used spares ([join $used_flops {, }])" : ""}]
if {$seen != $flops} {
    fail "chains hold $seen of $flops scan flops$with, $spare_flops spare flops apart"
} else {
    pass "every scan flop is on a chain ($flops flops$with, $spare_flops spare flops apart)"
}

# The chains were balanced before the ECO, and the used spares are added
# to the nearest chain, so the balance leaves them out.
if {[llength $balanced] == $chain_count && [tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced] > 1} {
    fail "chains differ in length: $balanced[expr {[llength $used_flops] ? { without the used spares} : {}}]"
}

set open_enable 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![scan_flop [[$inst getMaster] getName]]} continue
    if {[string match "${spare_prefix}*" $name] && $name ni $used_flops} continue
    if {[[$inst findITerm SE] getNet] eq "NULL"} { incr open_enable }
}
if {$open_enable} { fail "$open_enable scan enables open" }

set enable_loads [llength [[[$block findBTerm [env_setting SCAN_ENABLE]] getNet] getITerms]]
if {$enable_loads > [env_setting SCAN_BUF_FANOUT]} {
    fail "scan_en drives $enable_loads loads straight from the port"
} else {
    pass "scan_en drives a buffer tree ($enable_loads loads at the port)"
}

# ---------------------------------------------------------------------------
# Flow checks: constraints, macros, supplies
# ---------------------------------------------------------------------------

foreach check {check_constraints check_macros check_supplies} {
    if {[catch {$check} message]} { fail $message } else { pass "$check" }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: PASS"
