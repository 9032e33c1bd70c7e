# Clock insertion, root delay and the test branch to the lane muxes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port register window at ss, 50 ps inside the specification's 3.0 to 3.4 ns for the change from placement
# estimates to extracted wires
set insertion_low 3.05
set insertion_high 3.35
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency of a clock pin at the slow corner, midway between its early and late arrival, as the port budgets take it
proc pin_latency {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {[llength $times] < 2} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc latencies {pins clock} {
    sta::worst_slack_cmd max
    set values {}
    foreach pin $pins {
        if {![regexp {__s?e?df[a-z]+_[0-9]+$} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set latency [pin_latency $pin $clock]
        if {$latency ne ""} {
            lappend values $latency
        }
    }
    return $values
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc add_cell {master name net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $output
}

# Port registers
set port_pins [get_pins -of_objects [concat \
    [get_fanout -from [get_ports {desc_valid desc_data[*]}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {desc_ready cpl_credit[*] cpl_fail[*] vec_valid vec_state[*] vec_tset[*]}] -startpoints_only -only_cells]] \
    -filter "is_clock"]
set core_pins [all_registers -clock clk_core -clock_pins -edge_triggered]

# Single-load clock buffers
# Where the tree builder splits the SRAMs' tree from the registers' tree, it puts a buffer with a single load
# (clkbuf_regs_0_clk_core) ahead of the register tree. It adds 0.375 ns at ss to every register, more than the
# window leaves, so the register tree is fed from the root's net directly and the root delay below sets the
# insertion.
foreach inst [$block getInsts] {
    if {![string match clkbuf_regs_* [$inst getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set name [$inst getName]
    $load disconnect
    $load connect $input_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    utl::info FLW 827 "Removed $name, which drove only [[$load getInst] getName]"
}
estimate_parasitics -placement

# Root delay
# The tree is measured as built, and delay cells ahead of the root buffer lift the port registers into the window.
set root [$block findInst clk_core_root]
set port_net [[$root findITerm A] getNet]
set root_box [$root getBBox]
set root_x [$root_box xMin]
set root_y [$root_box yMin]
set port_values [latencies $port_pins clk_core]
utl::info FLW 820 [format "Port registers before root delay: %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values]]
set step 0
foreach master {sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1} {
    while {[tcl::mathfunc::min {*}$port_values] < $insertion_low && $step < 8} {
        set name clk_core_root_delay_$step
        set trial [add_cell $master $name $port_net $root_x [expr {$root_y + ($step + 1) * 2.72 * $dbu}]]
        [$root findITerm A] disconnect
        [$root findITerm A] connect $trial
        estimate_parasitics -placement
        set trial_values [latencies $port_pins clk_core]
        if {[tcl::mathfunc::max {*}$trial_values] > $insertion_high} {
            [$root findITerm A] disconnect
            odb::dbInst_destroy [$block findInst $name]
            odb::dbNet_destroy $trial
            [$root findITerm A] connect $port_net
            estimate_parasitics -placement
            break
        }
        set port_net $trial
        set port_values $trial_values
        incr step
    }
}
set core_values [latencies $core_pins clk_core]
set core_mean [mean $core_values]
utl::info FLW 821 [format "Port registers %.3f to %.3f ns after %d root delay cells, all core registers %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values] $step \
    [tcl::mathfunc::min {*}$core_values] [tcl::mathfunc::max {*}$core_values]]

# Late port registers
# A port register that arrives after the window moves to the nearest leaf buffer within 400 um whose output
# lies early in the window. The macro tree's leaves, at about 2.4 ns, are too early. Port registers that placement leaves inside the scheduler's block see
# its late leaves first (3.53 ns at u_ingress.cpl_fail[3] before this search went past the ten nearest).
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
    }
}
sta::worst_slack_cmd max
set leaf_latencies {}
foreach leaf $leaves {
    dict set leaf_latencies [$leaf getName] [pin_latency [get_pins [$leaf getName]/X] clk_core]
}
foreach pin $port_pins {
    set latency [pin_latency $pin clk_core]
    if {$latency eq "" || $latency <= $insertion_high} continue
    set iterm [sta::sta_to_db_pin $pin]
    set flop [$iterm getInst]
    set flop_box [$flop getBBox]
    set ranked {}
    foreach leaf $leaves {
        set box [$leaf getBBox]
        set distance [expr {abs([$box xMin] - [$flop_box xMin]) + abs([$box yMin] - [$flop_box yMin])}]
        if {$distance <= 400 * $dbu} {
            lappend ranked [list $distance $leaf]
        }
    }
    set moved 0
    foreach entry [lsort -integer -index 0 $ranked] {
        set leaf [lindex $entry 1]
        set leaf_latency [dict get $leaf_latencies [$leaf getName]]
        if {$leaf_latency eq "" || $leaf_latency < $insertion_low || $leaf_latency > $insertion_high - 0.2} continue
        set leaf_net [[$leaf findITerm X] getNet]
        $iterm disconnect
        $iterm connect $leaf_net
        utl::info FLW 823 [format "%s moved from %.3f ns to the leaf %s at %.3f ns, %.0f um away" \
            [$flop getName] $latency [$leaf_net getName] $leaf_latency [expr {[lindex $entry 0] / double($dbu)}]]
        set moved 1
        break
    }
    if {!$moved} {
        utl::warn FLW 826 [format "%s at %.3f ns has no leaf early enough within 400 um" [$flop getName] $latency]
    }
}
estimate_parasitics -placement

# Early branches
# The tree builder balances each branch to its own estimate, and after routing lane 3's expander arrived
# 0.74 ns before the scheduler at ss (run S1), where placement estimates had shown 0.55 ns. The earliest are
# the branches behind clock gates. A driver of register clock pins (leaf buffer or clock gate) whose earliest
# register lies more than the target before the latest register gets a buffer ahead of it, one a round, unless
# its latest register would pass the latest or a port register that it drives would leave the window. The
# target leaves 0.3 ns for routed wires.
set skew_target 0.3
set port_iterms {}
foreach pin $port_pins {
    dict set port_iterms [[sta::sta_to_db_pin $pin] getName] 1
}
for {set round 0} {$round < 6} {incr round} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin $core_pins {
        if {![regexp {__s?e?df[a-z]+_[0-9]+$} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set latency [pin_latency $pin clk_core]
        if {$latency ne ""} {
            dict set arrivals [[sta::sta_to_db_pin $pin] getName] $latency
        }
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]

    # Earliest register, and latest port register, behind each driver of register clock pins
    set earliest {}
    set latest_port {}
    set latest_sink {}
    dict for {key latency} $arrivals {
        set iterm [$block findITerm $key]
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal] || [[$candidate getMTerm] getIoType] eq "OUTPUT"} {
                set driver [[$candidate getInst] getName]
            }
        }
        if {![dict exists $earliest $driver] || $latency < [dict get $earliest $driver]} {
            dict set earliest $driver $latency
        }
        if {[dict exists $port_iterms $key] && (![dict exists $latest_port $driver] || $latency > [dict get $latest_port $driver])} {
            dict set latest_port $driver $latency
        }
        if {![dict exists $latest_sink $driver] || $latency > [dict get $latest_sink $driver]} {
            dict set latest_sink $driver $latency
        }
    }

    set lifted 0
    dict for {driver_name latency} $earliest {
        if {$latency > $latest - $skew_target - 0.05} continue
        if {[dict exists $latest_port $driver_name] && [dict get $latest_port $driver_name] > $insertion_high - 0.2} continue
        if {[dict get $latest_sink $driver_name] > $latest - 0.2} continue
        set driver [$block findInst $driver_name]
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} continue
        set box [$driver getBBox]
        set output [add_cell sky130_fd_sc_hd__clkbuf_2 ${driver_name}_early_$round [$input getNet] [$box xMin] [$box yMin]]
        $input disconnect
        $input connect $output
        incr lifted
    }
    estimate_parasitics -placement
    utl::info FLW 824 [format "Early branches, round %d: latest register %.3f ns, %d drivers lifted" $round $latest $lifted]
    if {$lifted == 0} break
}
set core_values [latencies $core_pins clk_core]
set core_mean [mean $core_values]
utl::info FLW 825 [format "All core registers %.3f to %.3f ns after the early branches" \
    [tcl::mathfunc::min {*}$core_values] [tcl::mathfunc::max {*}$core_values]]

# Early port registers
# After routing the vector port registers came out 0.06 ns below their placement estimate and missed the window's
# 3.0 ns, while the descriptor ports came out 0.09 ns above theirs (run S19). A driver of port register clock pins
# whose earliest port register lies under 3.10 ns gets a buffer ahead of it, unless a port register behind it would
# then pass 3.30 ns.
set port_low 3.10
set port_high 3.30
sta::worst_slack_cmd max
set port_drivers {}
foreach pin $port_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        dict lappend port_drivers [[$driver getInst] getName] $pin
    }
}
dict for {driver_name pins} $port_drivers {
    set values [lmap pin $pins {pin_latency $pin clk_core}]
    if {"" in $values || [tcl::mathfunc::min {*}$values] >= $port_low} continue
    set driver [$block findInst $driver_name]
    set input [$driver findITerm A]
    if {$input eq "NULL"} continue
    set input_net [$input getNet]
    set box [$driver getBBox]
    set output [add_cell sky130_fd_sc_hd__clkbuf_2 ${driver_name}_port_lift $input_net [$box xMin] [$box yMin]]
    $input disconnect
    $input connect $output
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set lifted [lmap pin $pins {pin_latency $pin clk_core}]
    if {[tcl::mathfunc::max {*}$lifted] > $port_high} {
        $input disconnect
        $input connect $input_net
        odb::dbInst_destroy [$block findInst ${driver_name}_port_lift]
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        utl::info FLW 855 [format "%s: port registers %.3f to %.3f ns, not lifted (%.3f ns with a buffer)" $driver_name \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::max {*}$lifted]]
        continue
    }
    utl::info FLW 854 [format "%s: port registers from %.3f to %.3f ns lifted to %.3f to %.3f ns" $driver_name \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [tcl::mathfunc::min {*}$lifted] [tcl::mathfunc::max {*}$lifted]]
}

# Late SRAM clocks
# The tree builder delays the SRAMs' branch to its own estimate, and after routing the lane 2 queue SRAM's clk0
# arrived 0.073 ns after the latest register at ss (run S16), past the 0.6 ns skew over flops and SRAM clock pins.
# Where an SRAM clock pin arrives later than the margin before the latest register, the delay buffer nearest the
# pin on its branch is bypassed, one a round, unless a pin behind it would then come before the earliest register.
set sram_margin 0.15
set sram_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_memory==1"] -filter "is_clock==1"] {
    if {"clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend sram_pins $pin
    }
}
proc sram_lowest {pins} {
    sta::worst_slack_cmd max
    set values {}
    foreach pin $pins {
        set value [pin_latency $pin clk_core]
        if {$value ne ""} {
            lappend values $value
        }
    }
    return [tcl::mathfunc::min {*}$values]
}
for {set round 0} {$round < 8} {incr round} {
    set flop_values [latencies $core_pins clk_core]
    set latest [tcl::mathfunc::max {*}$flop_values]
    set earliest [tcl::mathfunc::min {*}$flop_values]
    set bypassed 0
    foreach pin $sram_pins {
        set latency [pin_latency $pin clk_core]
        if {$latency eq "" || $latency <= $latest - $sram_margin} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        set buffer ""
        for {set level 0} {$level < 12} {incr level} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[string match delaybuf_* [$inst getName]]} {
                set buffer $inst
                break
            }
            set input [$inst findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        if {$buffer eq ""} {
            utl::warn FLW 851 [format "%s at %.3f ns has no delay buffer on its branch" [get_full_name $pin] $latency]
            continue
        }
        set before [sram_lowest $sram_pins]
        set input_net [[$buffer findITerm A] getNet]
        set output_net [[$buffer findITerm X] getNet]
        set loads {}
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $buffer} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input_net
        }
        estimate_parasitics -placement
        set lowest [sram_lowest $sram_pins]
        if {$lowest < $earliest && $lowest < $before} {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $output_net
            }
            estimate_parasitics -placement
            utl::info FLW 852 [format "%s at %.3f ns: bypassing %s would bring an SRAM clock pin to %.3f ns" \
                [get_full_name $pin] $latency [$buffer getName] $lowest]
            continue
        }
        set name [$buffer getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        utl::info FLW 850 [format "%s at %.3f ns, latest register %.3f ns: bypassed %s" \
            [get_full_name $pin] $latency $latest $name]
        incr bypassed
        break
    }
    if {!$bypassed} break
}
set sram_values [lmap pin $sram_pins {pin_latency $pin clk_core}]
utl::info FLW 853 [format "SRAM clock pins %s ns, registers %.3f to %.3f ns" [join [lmap value $sram_values {format %.3f $value}] " "] \
    [tcl::mathfunc::min {*}[latencies $core_pins clk_core]] [tcl::mathfunc::max {*}[latencies $core_pins clk_core]]]

# Test branch to the lane muxes
# In test mode every lane register takes clk_core through its mux and the lane tree. The branch starts at the
# root, crosses the capture strip in hops of up to 600 um, and ends in delay cells at the mux, as many as keep
# the lane registers just ahead of the mean core register, so that shift paths both ways meet hold.
unset_disable_timing -from A1 -to X [get_cells *u_clock_mux.u_cell]
set root_net [[$root findITerm X] getNet]
set test_net [add_cell sky130_fd_sc_hd__clkbuf_8 clk_core_test $root_net [expr {$root_x + 4.6 * $dbu}] $root_y]
foreach inst [$block getInsts] {
    if {![regexp {g_lane\\?\[([0-3])\\?\]\.u_capture\.u_clock_mux\.u_cell$} [$inst getName] -> lane]} continue
    set box [$inst getBBox]
    set mux_x [$box xMin]
    set mux_y [$box yMin]
    set distance [expr {abs($mux_x - $root_x) + abs($mux_y - $root_y)}]
    set hops [expr {max(1, int(ceil($distance / (600.0 * $dbu))))}]
    set net $test_net
    for {set hop 1} {$hop <= $hops} {incr hop} {
        set x [expr {$root_x + ($mux_x - $root_x) * $hop / double($hops)}]
        set y [expr {$root_y + ($mux_y - $root_y) * $hop / double($hops)}]
        set net [add_cell sky130_fd_sc_hd__clkbuf_16 clk_core_test_${lane}_$hop $net $x $y]
    }
    [$inst findITerm A1] connect $net
    estimate_parasitics -placement
    set lane_pins [all_registers -clock rclk$lane -clock_pins -edge_triggered]
    set lane_values [latencies $lane_pins clk_core]
    set step 0
    foreach master {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2} {
        while {$step < 12} {
            set name clk_core_test_${lane}_delay_$step
            set trial [add_cell $master $name $net $mux_x [expr {$mux_y + ($step + 1) * 2.72 * $dbu}]]
            [$inst findITerm A1] disconnect
            [$inst findITerm A1] connect $trial
            estimate_parasitics -placement
            set trial_values [latencies $lane_pins clk_core]
            if {[mean $trial_values] > $core_mean - 0.05} {
                [$inst findITerm A1] disconnect
                odb::dbInst_destroy [$block findInst $name]
                odb::dbNet_destroy $trial
                [$inst findITerm A1] connect $net
                break
            }
            set net $trial
            set lane_values $trial_values
            incr step
        }
    }
    utl::info FLW 822 [format "Lane %d in test mode: %.3f to %.3f ns through %d hops and %d delay cells" \
        $lane [tcl::mathfunc::min {*}$lane_values] [tcl::mathfunc::max {*}$lane_values] $hops $step]
}

estimate_parasitics -placement

# Port budgets against the built tree
# The SDC is read again now that at_mean_arrival can measure the tree, so the port delays follow the mean register clock.
# It also disables the clk_core input of the lane muxes again, as in functional mode.
set ::clock_tree_built 1
source $::env(PAE_FLOW_SDC)

# Timing repair
repair_timing_helper
source [file join [file dirname [info script]] cell_padding.tcl]
detailed_placement
check_placement -verbose
global_connect
