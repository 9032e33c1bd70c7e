# Deliberate bad input for scripts/risk_report.tcl, written by hand: bit 7 of the low timing-set SRAM's read data reaches no register, so its read path cannot be found.
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "u_tset.u_sram_low.u_macro"} {
        set sram $inst
    }
}
set net [[$sram findITerm {dout0[7]}] getNet]
set loose [odb::dbNet_create $block tset_read_cut]
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $loose
    }
}
puts "changed: the loads of [$net getName] moved to an undriven net"
