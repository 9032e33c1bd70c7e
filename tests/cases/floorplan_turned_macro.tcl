# Deliberate bad input for scripts/check_floorplan.tcl: lane 1's SRAM is mirrored so that its data pins face the north edge.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {g_lane*1*u_queue.u_sram.u_macro} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
    }
}
