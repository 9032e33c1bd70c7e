# Deliberate bad input for scripts/gray_report.tcl, written by hand: bit 1 of lane 2's write pointer passes six delay cells ahead of its synchronizer, so the bus spread exceeds 2.0 ns.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]

foreach inst [$block getInsts] {
    if {[regexp {^g_lane\[2\]\.u_capture\.u_write_sync\.first\[1\]} [string map {\\ {}} [$inst getName]]]} {
        set flop $inst
    }
}
set data [$flop findITerm D]
set net [$data getNet]
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 6} {incr stage} {
    set cell [odb::dbInst_create $block $delay_master gray_detour_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block gray_detour_$stage]
    [$cell findITerm X] connect $net
}
$data connect $net
puts "changed: six delay cells ahead of [$flop getName]"
