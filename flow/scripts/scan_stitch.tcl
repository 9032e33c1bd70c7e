# Scan chains, stitched by location after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(PAE_SCAN_CHAINS)

# Clock root of a register pin: the clk_core port or a lane clock mux, seen through clock gates, buffers and inverters
proc clock_root {iterm} {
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
            default { return [list [$inst getName] $inverted] }
        }
    }
}

# Registers
# Core registers on the rising edge of clk_core are placed in the order one by one. The registers of each other
# clock root or edge form a group that is stitched in one run, so a chain changes clock tree only at a group.
set items {}
set groups {}
set total 0
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df([a-z]+)_[0-9]+$} [[$inst getMaster] getName] -> kind]} continue
    lassign [clock_root [$inst findITerm CLK]] root inverted
    set falling [expr {[string match *n $kind] != $inverted}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set domain($inst) [list $root [expr {$falling ? "falling" : "rising"}]]
    if {$domain($inst) eq "clk_core rising"} {
        lappend items [list $x $y 1 [list $inst]]
    } else {
        dict lappend groups $domain($inst) [list $x $inst]
    }
    incr total
}
dict for {key members} $groups {
    set x 0.0
    set y 0.0
    foreach member $members {
        set box [[lindex $member 1] getBBox]
        set x [expr {$x + [lindex $member 0]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set count [llength $members]
    set ordered {}
    foreach member [lsort -real -index 0 $members] {
        lappend ordered [lindex $member 1]
    }
    # A falling-edge group goes first in its chain, so that no bit passes two registers in one cycle.
    if {[lindex $key 1] eq "falling"} {
        set x [expr {-1e9}]
    } else {
        set x [expr {$x / $count}]
    }
    lappend items [list $x [expr {$y / $count}] $count $ordered]
}

# Chains: equal lengths cut from south to north, each run from west to east
# A group may straddle two chains, since a chain starts and ends at a port.
set index 0
foreach item [lsort -real -index 1 $items] {
    lassign $item x y count members
    foreach flop $members {
        set chain [expr {$index * $chain_count / $total}]
        dict lappend band($chain) [list $x [lindex $members 0]] $flop
        incr index
    }
}

# Scan ports, seen past the buffers that port buffering put at them
proc scan_input {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match *__buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

proc scan_output {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match *__buf_* [[$inst getMaster] getName]]} {
            return [$inst findITerm A]
        }
    }
    return $bterm
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[[$iterm getInst] getId]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Port buffering passed over the scan ports while they drove nothing, so they get their buffers here.
proc buffer_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set base [string map {"\[" _ "\]" ""} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] "${base}_buffer"]
    set inner [odb::dbNet_create $block "${base}_inner"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc port_buffered {name} {
    set loads [[[[ord::get_db_block] findBTerm $name] getNet] getITerms]
    return [expr {[llength $loads] == 1 && [string match *__buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
}

# Chain ends
# A chain starts on the core register nearest its scan input, so that the input meets no lane clock and its
# wire stays short. It ends on the core register with a reset nearest its scan output, so that the output is
# known from reset on. A chain without such a register borrows the nearest one of a chain that can spare it.
proc pin_point {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst point} {
    set box [$inst getBBox]
    return [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $point 0]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $point 1])}]
}

proc has_reset {inst} {
    return [regexp {__sdf[rs]tp_} [[$inst getMaster] getName]]
}

# Core register keys of a chain, nearest to the point first, leaving out the keys in skip
proc core_keys {keys domains point {reset 0} {skip {}}} {
    set found {}
    foreach key $keys {
        set inst [lindex $key 1]
        if {[dict get $domains $inst] ne "clk_core rising" || $key in $skip} continue
        if {$reset && ![has_reset $inst]} continue
        lappend found [list [distance $inst $point] $key]
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc donors {chain chain_count} {
    set found {}
    for {set offset 1} {$offset < $chain_count} {incr offset} {
        foreach donor [list [expr {$chain - $offset}] [expr {$chain + $offset}]] {
            if {$donor >= 0 && $donor < $chain_count} {
                lappend found $donor
            }
        }
    }
    return $found
}

set domains [array get domain]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_point($chain) [pin_point "scan_in\[$chain\]"]
    set out_point($chain) [pin_point "scan_out\[$chain\]"]
}

# Starts
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![llength [core_keys [dict keys $band($chain)] $domains $in_point($chain)]]} {
        foreach donor [donors $chain $chain_count] {
            set spare [core_keys [dict keys $band($donor)] $domains $in_point($chain)]
            if {[llength $spare] > 2} {
                set key [lindex $spare 0]
                dict set band($chain) $key [dict get $band($donor) $key]
                dict unset band($donor) $key
                break
            }
        }
    }
    set start($chain) [lindex [core_keys [dict keys $band($chain)] $domains $in_point($chain)] 0]
    if {$start($chain) eq ""} {
        utl::error FLW 811 "Scan chain $chain has no core register to start on"
    }
}

# Ends
set taken [lmap chain [array names start] {set start($chain)}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![llength [core_keys [dict keys $band($chain)] $domains $out_point($chain) 1 $taken]]} {
        foreach donor [donors $chain $chain_count] {
            set spare [core_keys [dict keys $band($donor)] $domains $out_point($chain) 1 $taken]
            if {[llength $spare] > 1} {
                set key [lindex $spare 0]
                dict set band($chain) $key [dict get $band($donor) $key]
                dict unset band($donor) $key
                break
            }
        }
    }
    set finish($chain) [lindex [core_keys [dict keys $band($chain)] $domains $out_point($chain) 1 $taken] 0]
    if {$finish($chain) eq ""} {
        utl::error FLW 812 "Scan chain $chain has no core register with a reset to end on"
    }
    lappend taken $finish($chain)
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set middle [lsort -real -index 0 [dict keys $band($chain)]]
    set middle [lsearch -all -inline -not -exact $middle $start($chain)]
    set middle [lsearch -all -inline -not -exact $middle $finish($chain)]
    set order($chain) [concat [list $start($chain)] $middle [list $finish($chain)]]
}

# Listing names as the netlist writes them
proc clock_name {domain} {
    return [string map {\\ {}} [lindex $domain 0]]
}

# Stitching
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain position kind instance clock_root active_edge"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set source [scan_input "scan_in\[$chain\]"]
    set previous NULL
    set position 0

    foreach key $order($chain) {
        foreach flop [dict get $band($chain) $key] {
            if {$previous ne "NULL" && $domain($previous) ne $domain($flop)} {
                # A lockup latch, open while the launching clock is low, holds the bit for half a cycle across the skew between trees.
                set latch [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1] "scan_lockup_${chain}_$position"]
                [$latch findITerm D] connect $source
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                set origin [$previous getLocation]
                $latch setLocation [lindex $origin 0] [lindex $origin 1]
                $latch setPlacementStatus PLACED
                set source [output_net [$latch findITerm Q]]
                puts $listing "$chain $position lockup [$latch getName] [clock_name $domain($previous)] low"
                incr position
                incr lockups
            }
            [$flop findITerm SCD] connect $source
            set source [output_net [$flop findITerm Q]]
            puts $listing "$chain $position flop [string map {\\ {}} [$flop getName]] [clock_name $domain($flop)] [lindex $domain($flop) end]"
            incr position
            set previous $flop
        }
    }

    # The RTL ties each scan output low until the chain reaches it.
    set sink [scan_output "scan_out\[$chain\]"]
    set old [$sink getNet]
    $sink connect $source
    set loads [$old getITerms]
    if {[llength $loads] == 1 && [string match *__conb_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $loads 0] getInst]
        odb::dbNet_destroy $old
    }
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        if {![port_buffered $port]} {
            buffer_port $port
        }
    }
    puts "Scan chain $chain: $position elements"
}
close $listing
puts "Scan chains: $total registers in $chain_count chains, $lockups lockup latches"
