# Clock insertion and skew in functional mode, and hold in scan shift

source scripts/checks_common.tcl
set name clock_report
set sessions {func_ss_100C_1v60 shift_ss_100C_1v60 shift_ff_n40C_1v95}
set clocks {clk_core rclk0 rclk1 rclk2 rclk3}

# Clock latency of a clock pin at one edge, midway between early and late, as for the port budgets
proc pin_latency {pin clock {edge rise}} {
    set vertex [lindex [$pin vertices] 0]
    set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
    set origin [ns [[sta::find_clock $clock] time $edge]]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ \\S+ \\S+ $clock $mark \\(clock prop\\)" [$path tag]]} {
                lappend times [expr {[ns [$path arrival]] - $origin}]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc is_flop {cell} {
    return [regexp {__(s?e?df[a-z]+)_[0-9]+$} [get_property $cell ref_name]]
}

# Count, min, mean and max of a dict of latencies, with the earliest and latest sink
proc spread_of {latencies} {
    if {![dict size $latencies]} {
        return {0 0 0 0 {} {}}
    }
    set ordered [lsort -real -stride 2 -index 1 $latencies]
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [lindex $ordered 1] $mean [lindex $ordered end] [lindex $ordered 0] [lindex $ordered end-1]]
}

# One mode and corner in its own session
if {[info exists ::env(PAE_CHECK_SESSION)]} {
    regexp {^([a-z]+)_(.*)$} $::env(PAE_CHECK_SESSION) -> mode corner
    set rows [open $::env(PAE_CHECK_ROWS) w]
    lassign [load_timing $corner $mode] tree notes
    foreach note $notes {
        emit $rows note $note
    }

    # Hold in shift
    if {$mode eq "shift"} {
        # A later search frees the path ends of an earlier one, so each is read before the next.
        set worst [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
        if {$worst eq ""} {
            emit $rows row hold none
        } else {
            set slack [get_property $worst slack]
            set endpoint [get_full_name [get_property $worst endpoint]]
            set failing [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
            emit $rows row hold $slack $failing $endpoint
        }
        puts $rows done
        close $rows
        exit 0
    }

    # Tree on each clock
    foreach clock $clocks {
        emit $rows row tree $clock [clock_tree_cells $clock]
    }
    if {!$tree} {
        puts $rows done
        close $rows
        exit 0
    }

    # Flop latencies
    sta::worst_slack_cmd max
    set latencies {}
    foreach clock $clocks {
        dict set latencies $clock {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set cell [get_cells -of_objects $pin]
            if {![is_flop $cell]} continue
            set latency [pin_latency $pin $clock]
            if {$latency ne ""} {
                dict set latencies $clock [get_full_name $cell] $latency
            }
        }
    }

    # Port register groups
    set groups {}
    set completion_registers [concat \
        [get_fanout -from [get_ports {desc_valid desc_data[*]}] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports {desc_ready cpl_credit[*] cpl_fail[*]}] -startpoints_only -only_cells]]
    set vector_registers [get_fanin -to [get_ports {vec_valid vec_state[*] vec_tset[*]}] -startpoints_only -only_cells]
    dict set groups "clk_core, all registers" [list clk_core [dict keys [dict get $latencies clk_core]]]
    dict set groups "clk_core, descriptor and completion ports" [list clk_core [lmap cell $completion_registers {get_full_name $cell}]]
    dict set groups "clk_core, vector ports" [list clk_core [lmap cell $vector_registers {get_full_name $cell}]]
    foreach lane {0 1 2 3} {
        set capture_registers [get_fanout -from [get_ports cap${lane}_data[*]] -endpoints_only -only_cells]
        dict set groups "rclk$lane, all registers" [list rclk$lane [dict keys [dict get $latencies rclk$lane]]]
        dict set groups "rclk$lane, capture registers" [list rclk$lane [lmap cell $capture_registers {get_full_name $cell}]]
    }

    dict for {group entry} $groups {
        lassign $entry clock members
        set values {}
        foreach member [lsort -unique $members] {
            if {[dict exists $latencies $clock $member]} {
                lappend values [dict get $latencies $clock $member]
            }
        }
        if {![llength $values]} {
            emit $rows row group $group $clock 0 0 0 0
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        emit $rows row group $group $clock [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
    }

    # SRAM clock pins and clock gates
    # A clock pin off every clock must be tied, or the macro or gate is left unclocked.
    set sinks {}
    set tied {}
    set unclocked {}
    foreach {class cells} [list sram [get_cells -hierarchical -filter "is_memory==1"] gate [get_cells -hierarchical -filter "is_clock_gate==1"]] {
        dict set sinks $class {}
        dict set tied $class 0
        dict set unclocked $class {}
        if {![llength $cells]} continue
        foreach pin [get_pins -of_objects $cells -filter "is_clock==1"] {
            set on_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
            set latency ""
            if {"clk_core" in $on_clocks} {
                set latency [pin_latency $pin clk_core]
            } elseif {[llength $on_clocks]} {
                continue
            } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
                dict incr tied $class
                continue
            }
            if {$latency eq ""} {
                dict lappend unclocked $class [get_full_name $pin]
            } else {
                dict set sinks $class [get_full_name $pin] $latency
            }
        }
    }

    # Lockup latches
    # A latch is measured at its opening edge, the fall at GATE_N, as the port budgets' mean arrival takes it.
    dict set sinks latch {}
    dict set tied latch 0
    dict set unclocked latch {}
    foreach pin [all_registers -clock clk_core -clock_pins -level_sensitive] {
        set edge [expr {[string match *_N [get_property $pin lib_pin_name]] ? "fall" : "rise"}]
        set latency [pin_latency $pin clk_core $edge]
        if {$latency eq ""} {
            dict lappend unclocked latch [get_full_name $pin]
        } else {
            dict set sinks latch [get_full_name $pin] $latency
        }
    }

    # Skew target: flops and SRAM clock pins
    dict set sinks target [dict merge [dict get $latencies clk_core] [dict get $sinks sram]]
    dict set tied target [dict get $tied sram]
    dict set unclocked target [dict get $unclocked sram]

    foreach {class group} {
        sram "clk_core, SRAM clock pins"
        gate "clk_core, clock gates"
        latch "clk_core, lockup latches"
        target "clk_core, flops and SRAM clock pins"
    } {
        emit $rows row sinks $group clk_core {*}[spread_of [dict get $sinks $class]] [dict get $tied $class] [dict get $unclocked $class]
    }
    puts $rows done
    close $rows
    exit 0
}

# Sessions
puts "Clock insertion and skew, functional mode at ss_100C_1v60, and hold in scan shift at both corners"
set results [run_sessions $name [info script] $sessions]

# Targets: insertion range or ceiling, and skew
set targets {
    "clk_core, all registers"                    {{} {} 0.6}
    "clk_core, descriptor and completion ports"  {3.0 3.4 {}}
    "clk_core, vector ports"                     {3.0 3.4 {}}
}
foreach lane {0 1 2 3} {
    dict set targets "rclk$lane, all registers" {{} 3.0 0.5}
    dict set targets "rclk$lane, capture registers" {{} 3.0 0.5}
}

# Other clk_core sinks: what is counted, the skew limit, and why a class is outside the skew target
set sink_targets {
    "clk_core, SRAM clock pins"            {pins {} "in the skew target"}
    "clk_core, clock gates"                {gates {} "outside the skew target, which counts the flops behind each gate"}
    "clk_core, lockup latches"             {latches {} "outside the skew target, scan only"}
    "clk_core, flops and SRAM clock pins"  {sinks 0.6 {}}
}

foreach session $sessions {
    lassign [dict get $results $session] finished lines reason
    puts ""
    foreach line $lines {
        if {[lindex $line 0] eq "note"} {
            puts "  [lindex $line 1]"
        }
    }
    if {!$finished} {
        judge 0 "session $session" "openroad did not finish: $reason"
        continue
    }
    regexp {^([a-z]+)_(.*)$} $session -> mode corner

    if {$mode eq "shift"} {
        foreach line $lines {
            if {[lindex $line 0] ne "row"} continue
            lassign $line - - slack failing endpoint
            if {$slack eq "none"} {
                judge 0 "shift hold, $corner" "no hold path found"
            } else {
                judge [expr {$slack >= 0}] "shift hold, $corner" [format "worst hold or removal slack %.3f ns at %s, %d endpoints below 0" $slack $endpoint $failing]
            }
        }
        continue
    }

    set measured 0
    foreach line $lines {
        if {[lindex $line 0] ne "row"} continue
        if {[lindex $line 1] eq "tree"} {
            lassign $line - - clock count
            if {$count > 1} {
                judge 1 "clock tree, $clock" "$count buffers and inverters"
            } else {
                judge 0 "clock tree, $clock" "none built: the database is from before clock tree synthesis"
            }
            continue
        }
        if {[lindex $line 1] eq "sinks"} {
            lassign $line - - group clock count low mean high earliest latest tied unclocked
            lassign [dict get $sink_targets $group] noun skew_limit role
            set skew [expr {$high - $low}]
            if {!$count} {
                judge 0 $group "none found on $clock"
                continue
            }
            if {[llength $unclocked]} {
                judge 0 $group "[llength $unclocked] $noun neither on a clock nor tied: [join $unclocked {, }]"
                continue
            }
            set figures [format "%4d %s, insertion %.3f / %.3f / %.3f ns" $count $noun $low $mean $high]
            if {$tied} {
                append figures ", $tied tied off"
            }
            if {$skew_limit eq ""} {
                judge 1 $group [format "%s, spread %.3f ns (%s)" $figures $skew $role]
            } else {
                judge [expr {$skew <= $skew_limit}] $group [format "%s, skew %.3f ns from %s to %s (target skew %s)" $figures $skew $earliest $latest $skew_limit] \
                    [format %.3f $skew]
            }
            continue
        }
        lassign $line - - group clock count low mean high
        incr measured
        if {!$count} {
            judge 0 $group "no registers found"
            continue
        }
        lassign [dict get $targets $group] lowest highest skew_limit
        set skew [expr {$high - $low}]
        set figures [format "%4d registers, insertion %.3f / %.3f / %.3f ns, skew %.3f ns" $count $low $mean $high $skew]
        set ok 1
        if {$lowest ne "" && $low < $lowest} {
            set ok 0
        }
        if {$highest ne "" && $high > $highest} {
            set ok 0
        }
        if {$skew_limit ne "" && $skew > $skew_limit} {
            set ok 0
        }
        set limits [list]
        if {$lowest ne ""} {
            lappend limits "insertion $lowest to $highest"
        } elseif {$highest ne ""} {
            lappend limits "insertion under $highest"
        }
        if {$skew_limit ne ""} {
            lappend limits "skew $skew_limit"
        }
        judge $ok $group "$figures (target [join $limits {, }])"
    }
    if {!$measured} {
        puts "  insertion and skew not measured: no clock tree on clk_core"
    }
}
puts ""
puts "Insertion is min / mean / max over the group's flops, each midway between its early and late arrival."
puts "SRAM clock pins and clock gates are measured the same way at the rising edge, latches at their opening edge."
finish $name
