# Deliberate bad input for scripts/clock_report.tcl, written by hand: the low timing-set SRAM takes its clock through one delay cell after the tree, so it becomes the latest sink of the clk_core skew target.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]

foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "u_tset.u_sram_low.u_macro"} {
        set macro $inst
    }
}
set clock_pin [$macro findITerm clk0]
set net [$clock_pin getNet]
lassign [$macro getLocation] x y
set cell [odb::dbInst_create $block $delay_master sram_clock_detour]
$cell setLocation $x $y
$cell setPlacementStatus PLACED
[$cell findITerm A] connect $net
set detour [odb::dbNet_create $block sram_clock_detour]
[$cell findITerm X] connect $detour
$clock_pin connect $detour
puts "changed: one delay cell ahead of [$macro getName] clk0"
