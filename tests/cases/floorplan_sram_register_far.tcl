# Deliberate bad input for scripts/check_floorplan.tcl: the register that captures dout0[16] of the timing-set high SRAM is moved 400 um further from it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match {*u_sram_high*} [$inst getName]]} continue
    set pin [$inst findITerm {dout0[16]}]
    set macro_box [$inst getBBox]
    set away [expr {[[$pin getBBox] yMin] > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? 400000 : -400000}]
    foreach load [[$pin getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D"} {
            set register [$load getInst]
            lassign [$register getLocation] x y
            $register setLocation $x [expr {$y + $away}]
        }
    }
}
