# Deliberate bad input for scripts/xcheck, written by hand: vec_valid is driven from an SRAM output bit, which stays unknown until the SRAM is written.
set block [ord::get_db_block]

set port_net [[$block findBTerm vec_valid] getNet]
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
        set sram $inst
        break
    }
}
[$driver findITerm A] connect [[$sram findITerm {dout0[0]}] getNet]
puts "changed: [$driver getName] now takes [$sram getName] dout0\[0\]"
