# Root delay and antenna diodes on the routed database

# Extracted parasitics put the port registers about 0.2 ns earlier than the tree step's placement estimates
# (run S3: vector port registers at 2.828 to 2.938 ns against the specification's 3.0 to 3.4), so a buffer
# ahead of the root buffer lifts every clk_core register by the same amount. The port budgets follow the mean
# register clock, and the SRAMs and the lane muxes' test branch hang below the root, so only the insertion
# moves. A net that still breaks an antenna rule after the flow's rounds gets a diode beside each gate it drives.

set input $::env(PAE_ECO_INPUT)
set output $::env(PAE_ECO_OUTPUT)
set work $::env(PAE_ECO_WORK)
set report_path $::env(PAE_ECO_REPORT)
file mkdir $work
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $report_path w]
source [file join [file dirname [info script]] eco_routing.tcl]

proc place_beside {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Antenna nets before the change
check_antennas -report_file $work/antennas_before.log
set stream [open $work/antennas_before.log]
set antenna_text [read $stream]
close $stream
set antenna_nets {}
foreach {match name} [regexp -all -inline -line {^Net: (\S+)} $antenna_text] {
    lappend antenna_nets $name
}
set antenna_nets [lsort -unique $antenna_nets]

# Routing opened for incremental change
eco_open_routing

# Root delay
set root [$block findInst clk_core_root]
set port_net [[$root findITerm A] getNet]
set root_box [$root getBBox]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PAE_ECO_ROOT_CELL)] clk_core_root_eco_delay]
set delay_net [odb::dbNet_create $block clk_core_root_eco_delay_net]
$delay_net setSigType CLOCK
[$root findITerm A] disconnect
[$delay findITerm A] connect $port_net
[$delay findITerm X] connect $delay_net
[$root findITerm A] connect $delay_net
place_beside $delay [$root_box xMin] [expr {[$root_box yMax] + 2.72 * $dbu}]
set added [list $delay]
set touched [list $port_net $delay_net]
puts $report "root delay: $::env(PAE_ECO_ROOT_CELL) clk_core_root_eco_delay between [$port_net getName] and clk_core_root"

# Antenna diodes
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set count 0
foreach name $antenna_nets {
    set net [$block findNet [string map {\\ ""} $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
        error "antenna net $name is not in the database"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$count]
        [$diode findITerm DIODE] connect $net
        place_beside $diode $x $y
        lappend added $diode
        puts $report "antenna diode: eco_antenna_diode_$count on [$net getName] beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr count
    }
    lappend touched $net
}
global_connect

# Legalisation of the new cells alone
eco_legalise $block $added
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report [format "placed: %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Incremental routing of the touched nets
puts $report "antenna nets before the change: [llength $antenna_nets]"
set violations [eco_route $block $touched $work $report $::env(LOG_DIR)/6_0_eco_root.log]
eco_finish $work $report $violations $output
