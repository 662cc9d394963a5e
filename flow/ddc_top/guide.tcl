# ===========================================================================
# guide.tcl : ddc_top placement regions along the data flow
# ===========================================================================

set guide_block [ord::get_db_block]
set guide_dbu   [$guide_block getDbUnitsPerMicron]

proc strip_span {} {
    set low 1e12
    set high 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set low  [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
    }
    list $low $high
}

# Members are cells whose names start with one of the prefixes, less those
# that match an exclusion.
proc guide_region {name box prefixes {excluded {}}} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        set member 0
        foreach prefix $prefixes { if {[string first $prefix $plain] == 0} { set member 1 } }
        foreach pattern $excluded { if {[string match $pattern $plain]} { set member 0 } }
        if {$member} {
            $group addInst $inst
            incr count
        }
    }
    if {$count == 0} { error "guide.tcl: region $name has no cells" }
    puts [format "guide: %-8s %5d cells in %s" $name $count [lmap value $box { format %.1f [expr {$value / double($::guide_dbu)}] }]]
}

lassign [strip_span] strip_low strip_high
set die [$guide_block getDieArea]
set um  $guide_dbu
set band_l1 [[$guide_block findInst u_band_l1] getBBox]
set band_l2 [[$guide_block findInst u_band_l2] getBBox]
set band_l5 [[$guide_block findInst u_band_l5] getBBox]
set band_e6 [[$guide_block findInst u_band_e6] getBBox]
set sram_l1 [[$guide_block findInst u_coef_ram_l1.u_sram] getBBox]
set sram_e6 [[$guide_block findInst u_coef_ram_e6.u_sram] getBBox]

# ---------------------------------------------------------------------------
# West end: ADC capture, AGC and attenuator
# ---------------------------------------------------------------------------

# The region rises to the strip's top, or with WEST_REGION_TOP = sram to
# the L1 SRAM's top edge. Beside an SRAM as short as the 256 x 64, the
# region's cells packed against its north-east corner, where the nets
# that leave it eastward meet the clk_fs trunk in the corridor, and global
# routing ran 1 to 4 tracks over there (runs T21c and T21e).
set west_x1 [expr {[$sram_l1 xMin] - 2 * $um}]
set west_y1 $strip_high
if {[env_setting WEST_REGION_TOP] eq "sram"} { set west_y1 [$sram_l1 yMax] }
guide_region west [list [$band_l1 xMin] $strip_low $west_x1 $west_y1] \
    {u_adc_capture. u_agc_wideband. u_att_output.}

# ---------------------------------------------------------------------------
# East end: output mux and lane registers
# ---------------------------------------------------------------------------

set east_x0 [expr {max([$sram_e6 xMax] + 6 * $um, [$band_e6 xMax] - 40 * $um)}]
guide_region east [list $east_x0 $strip_low [$band_e6 xMax] $strip_high] {u_output_mux.}

# ---------------------------------------------------------------------------
# Middle: register port, bridge and top divider below the middle channel
# ---------------------------------------------------------------------------

# The bridge's band bus launch registers stay free, so that each set lies
# under its band, and so do its AGC settings, which only the west end
# reads. Held in the region, these packed against its west edge, where
# global routing ran one track over (run T8).
set middle_x0 [expr {[$band_l2 xMax] - 30 * $um}]
set middle_x1 [expr {[$band_l5 xMin] + 30 * $um}]
set middle_y0 [expr {$strip_high - 40 * $um}]
guide_region middle [list $middle_x0 $middle_y0 $middle_x1 $strip_high] \
    {u_reg_port. u_reg_bridge. u_top_clocks.} \
    {u_reg_bridge.bus_* u_reg_bridge.band_run* u_reg_bridge.agc_*}
