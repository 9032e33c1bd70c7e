# Deliberate bad input for scripts/clock_report.tcl, written by hand: one capture register of lane 1 takes its clock through five delay cells after the tree, past the lane's 3.0 ns insertion and 0.5 ns skew.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]

foreach inst [$block getInsts] {
    if {[regexp {^g_lane\[1\]\.u_capture\.buffer\[0\]\[0\]} [string map {\\ {}} [$inst getName]]]} {
        set flop $inst
    }
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 5} {incr stage} {
    set cell [odb::dbInst_create $block $delay_master clock_detour_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block clock_detour_$stage]
    [$cell findITerm X] connect $net
}
$clock_pin connect $net
puts "changed: five delay cells ahead of [$flop getName] CLK"
