# ===========================================================================
# tail_bypassed.tcl : bad input, band chain 0 reaches its gate directly
# ===========================================================================

set block [ord::get_db_block]
set band_net [[[$block findInst u_band_l1] findITerm "scan_out\[0\]"] getNet]
set port_net [[$block findBTerm "scan_out\[0\]"] getNet]
foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set gate [$iterm getInst]
    set input [$gate findITerm A]
    $input disconnect
    $input connect $band_net
}
