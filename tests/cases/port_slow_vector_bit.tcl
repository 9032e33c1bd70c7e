# Deliberate bad input for scripts/port_timing.tcl, written by hand: vec_state[5] passes ten delay cells ahead of its output buffer, so the vector outputs miss setup.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]

foreach iterm [[[$block findBTerm {vec_state[5]}] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
    }
}
set input [$buffer findITerm A]
set net [$input getNet]
lassign [$buffer getLocation] x y
for {set stage 0} {$stage < 10} {incr stage} {
    set cell [odb::dbInst_create $block $delay_master vector_detour_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block vector_detour_$stage]
    [$cell findITerm X] connect $net
}
$input connect $net
puts "changed: ten delay cells ahead of [$buffer getName]"
