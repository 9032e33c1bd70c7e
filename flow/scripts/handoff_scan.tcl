# Scan description for test, traced in the database of the shift session (sourced by handoff_views.tcl)

set dbu [$block getDbUnitsPerMicron]

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Clock branch of a register's clock pin: the clk_core port or a lane clock mux, seen through the tree's
# buffers, inverters and clock gates
proc clock_branch {iterm} {
    set inverted 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list none $inverted]
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return [list none $inverted]
        }
        set inst [$driver getInst]
        switch -regexp [[$inst getMaster] getName] {
            {s?dlclkp_} { set iterm [$inst findITerm CLK] }
            {__(clk)?buf_} { set iterm [$inst findITerm A] }
            {__(clk)?inv_} { set iterm [$inst findITerm A]; set inverted [expr {!$inverted}] }
            default { return [list [plain_name [$inst getName]] $inverted] }
        }
    }
}

# Next chain element on a net: a scan flop's SCD, a lockup latch's D or a scan output, past buffers and delay cells
# that hold repair may have put on the scan path
proc next_elements {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {__se?df} $master] && $pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[regexp {__dlx} $master] && $pin eq "D"} {
                lappend found [list lockup $inst]
            } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# Chains, traced from each scan input to its scan output
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {!$chain_count} {
    error "no scan_in ports in $database"
}
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set elements($chain) {}
    set next [next_elements [$bterm getNet]]
    while {1} {
        if {[llength $next] != 1} {
            error "chain $chain branches or stops after [llength $elements($chain)] elements: [llength $next] successors"
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set scan_out($chain) $object
            break
        }
        set master [[$object getMaster] getName]
        lassign [clock_branch [$object findITerm [expr {$kind eq "flop" ? "CLK" : "GATE_N"}]]] branch inverted
        if {$kind eq "flop"} {
            regexp {__se?df([a-z]+)_} $master -> type
            set edge [expr {[string match *n $type] != $inverted ? "falling" : "rising"}]
        } else {
            set edge [expr {[string match *dlxtn* $master] != $inverted ? "low" : "high"}]
        }
        set location [$object getLocation]
        lappend elements($chain) [list $kind [plain_name [$object getName]] $master $branch $edge \
            [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
        incr total
        if {[llength $elements($chain)] > 20000} {
            error "chain $chain runs in a loop"
        }
        set next [next_elements [[$object findITerm Q] getNet]]
    }
    if {$scan_out($chain) ne "scan_out\[$chain\]"} {
        error "chain $chain from scan_in\[$chain\] ends at $scan_out($chain)"
    }
}

# Every scan flop of the database on exactly one chain
set chained {}
foreach chain [array names elements] {
    foreach element $elements($chain) {
        dict incr chained [lindex $element 1]
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {__se?df} [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $chained [plain_name [$inst getName]]]} {
            error "scan flop [plain_name [$inst getName]] is on no chain"
        }
    }
}
dict for {name count} $chained {
    if {$count > 1} {
        error "$name is on $count chains"
    }
}

# Shift conditions from the resolved shift constraints
set stream [open $resolved]
set constraints [read $stream]
close $stream
set held {}
foreach {-> value ports} [regexp -all -inline -line {^set_case_analysis (\S+) \[get_ports \{([^\}]+)\}\]} $constraints] {
    foreach port $ports {
        dict set held $port $value
    }
}
foreach port {test_mode scan_en rst_core_n rst_cap0_n rst_cap1_n rst_cap2_n rst_cap3_n} {
    if {![dict exists $held $port]} {
        error "the shift constraints hold $port at no value"
    }
}
set period [get_property [get_clocks clk_core] period]
foreach {port command} {scan_in set_input_delay scan_out set_output_delay} {
    foreach side {min max} {
        set pattern [format {^%s (\S+) -clock \[get_clocks \{clk_core\}\] -%s .*\[get_ports \{%s\[0\]\}\]$} $command $side $port]
        if {![regexp -line $pattern $constraints -> delay($port,$side)]} {
            error "no $command -$side on $port\[0\] in $resolved"
        }
    }
}

# Shift latency in clock cycles
# Time counts in quarter periods from a quarter after the rising edge, when scan_in changes. A flop takes the bit at
# its next active edge, and a lockup latch passes it once its transparent phase begins.
proc shift_cycles {elements} {
    set t 1
    foreach element $elements {
        switch [lindex $element 4] {
            rising { set t [expr {($t / 4 + 1) * 4}] }
            falling { set t [expr {$t % 4 < 2 ? $t / 4 * 4 + 2 : ($t / 4 + 1) * 4 + 2}] }
            low { if {$t % 4 < 2} { set t [expr {$t / 4 * 4 + 2}] } }
            high { if {$t % 4 >= 2} { set t [expr {($t / 4 + 1) * 4}] } }
        }
    }
    return [expr {$t / 4}]
}

# Order files
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stream [open $out/ullswater_pae.scan_chain$chain.order w]
    puts $stream "# Scan chain $chain of ullswater_pae, scan_in\[$chain\] to scan_out\[$chain\], in shift order"
    puts $stream "# Position 0 takes scan_in\[$chain\] on SCD (D for a lockup latch); the last element drives scan_out\[$chain\]."
    puts $stream "# position kind instance cell clock_branch active_edge"
    set position 0
    foreach element $elements($chain) {
        puts $stream [join [list $position {*}[lrange $element 0 4]] " "]
        incr position
    }
    close $stream
}

# Agreement with the flow's chain listing, if it lies beside the database
set listing [file dirname $database]/scan_chains.txt
set agreement "no chain listing beside the database, so none was compared"
if {[file exists $listing]} {
    set stream [open $listing]
    set listed {}
    foreach line [split [read $stream] \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {[string match #* $line] || [llength $fields] < 4} continue
        dict lappend listed [lindex $fields 0] [list [lindex $fields 2] [lindex $fields 3]]
    }
    close $stream
    set differences {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set traced [lmap element $elements($chain) {lrange $element 0 1}]
        set flow_order [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
        if {$traced ne $flow_order} {
            lappend differences $chain
        }
    }
    if {[llength $differences]} {
        set agreement "the flow's listing $listing differs in chains [join $differences {, }]; the order files follow the database"
    } else {
        set agreement "the flow's listing $listing gives the same elements in the same order for every chain"
    }
}

# Description
set stream [open $out/ullswater_pae.scan.txt w]
puts $stream "Scan chains of ullswater_pae"
puts $stream ""
puts $stream "Traced through the connections of $database,"
puts $stream "from each scan_in port to its scan_out port. The shift figures below come from ullswater_pae.shift.resolved.sdc."
puts $stream "[llength [dict keys $chained]] elements in $chain_count chains: every one of the $scan_flops scan flops and [expr {$total - $scan_flops}] lockup latches."
puts $stream "[string toupper $agreement 0 0]."
puts $stream ""
puts $stream "Shift conditions"
puts $stream ""
puts $stream [format "  %-38s %s" "test_mode" "[dict get $held test_mode] (each lane's clock mux selects clk_core, so every flop is on the test clock)"]
puts $stream [format "  %-38s %s" "scan_en" "[dict get $held scan_en] (every scan flop takes SCD, and every clock gate is open)"]
puts $stream [format "  %-38s %s" "rst_core_n, rst_cap0_n to rst_cap3_n" "held at [dict get $held rst_core_n] (released); in test mode each reset reaches its registers straight from its port"]
puts $stream [format "  %-38s %s" "clk_core" "shift clock, period [format %.1f $period] ns ([format %.1f [expr {1000.0 / $period}]] MHz)"]
puts $stream [format "  %-38s %s" "rclk0 to rclk3" "not used while test_mode is 1"]
puts $stream [format "  %-38s %s" "scan_in\[*\]" "changes [format %.1f $delay(scan_in,min)] to [format %.1f $delay(scan_in,max)] ns after the clock's mean arrival at the registers"]
puts $stream [format "  %-38s %s" "scan_out\[*\]" "sampled with [format %.1f $delay(scan_out,max)] ns of setup and [format %.1f $delay(scan_out,min)] ns of hold against that arrival"]
puts $stream ""
puts $stream "test_mode may change only while every reset is asserted, because it switches the lane clock muxes between unrelated"
puts $stream "clocks. Assert every reset, set test_mode to 1, release the resets, then set scan_en to 1 and shift."
puts $stream ""
puts $stream "Chains"
puts $stream ""
puts $stream "Position 0 of an order file is the element next to scan_in. A bit shifted in reaches scan_out after the number of"
puts $stream "rising clk_core edges given as shift cycles, so a chain is loaded or unloaded in that many cycles."
puts $stream ""
puts $stream [format "  %-5s %-12s %-12s %6s %8s %7s  %s" chain scan_in scan_out flops lockups cycles "order file"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [llength [lsearch -all -index 0 $elements($chain) flop]]
    set lockups [llength [lsearch -all -index 0 $elements($chain) lockup]]
    puts $stream [format "  %-5d %-12s %-12s %6d %8d %7d  %s" $chain "scan_in\[$chain\]" $scan_out($chain) $flops $lockups \
        [shift_cycles $elements($chain)] ullswater_pae.scan_chain$chain.order]
}
puts $stream ""
puts $stream "Lockup latches"
puts $stream ""
puts $stream "A chain that passes from one clock branch to another (the clk_core tree, or a lane's branch behind its clock"
puts $stream "mux cell) does so through a latch clocked by the branch of the flop before it. The latch opens only while that"
puts $stream "clock is low, so a new bit leaves it half a cycle after the launching edge. The flop after it then takes the bit"
puts $stream "at the following edge, as a chain must, even if its own clock arrives up to half a cycle late, so skew between"
puts $stream "the branches can't cause a hold race in shift."
puts $stream ""
puts $stream [format "  %-5s %8s  %-20s %-26s %9s %9s  %-40s %s" chain position latch cell "x um" "y um" "from branch" "to branch"]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach element $elements($chain) {
        if {[lindex $element 0] eq "lockup"} {
            set before [expr {$position > 0 ? [lindex $elements($chain) $position-1 3] : "scan_in\[$chain\]"}]
            set after [expr {$position + 1 < [llength $elements($chain)] ? [lindex $elements($chain) $position+1 3] : "scan_out\[$chain\]"}]
            puts $stream [format "  %-5d %8d  %-20s %-26s %9.2f %9.2f  %-40s %s" $chain $position [lindex $element 1] [lindex $element 2] \
                [lindex $element 5] [lindex $element 6] $before $after]
            incr latches
        }
        incr position
    }
}
if {!$latches} {
    puts $stream "  none"
}
close $stream
puts "scan description: $chain_count chains, $total elements, $latches lockup latches"
