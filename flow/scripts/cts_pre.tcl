source [file join [file dirname [info script]] cell_padding.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root buffer at the clk_core pin
# The port's driver would otherwise drive the whole root wire from the south edge to the middle of the band.
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set root_net [odb::dbNet_create $block clk_core_root_net]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clk_core_root]
[$root findITerm A] connect $port_net
[$root findITerm X] connect $root_net
set pin [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
$root setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$core yMin] + round(2.72 * $dbu)}]
$root setPlacementStatus PLACED

# Lane clock muxes
# The tree builder would follow clk_core through each lane mux and hang the lane tree below a full branch of the
# core tree, then delay every other branch to match. The mux input from clk_core, used in test mode only, is
# released while the trees are built, so each lane tree is built from its rclkN pin alone. post_cts.tcl feeds it
# again from the root through a branch of its own.
foreach inst [$block getInsts] {
    if {[string match *u_clock_mux.u_cell [$inst getName]]} {
        [$inst findITerm A1] disconnect
    }
}
