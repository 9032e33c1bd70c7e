# Figures behind the floorplan's known risks, functional mode, one report for each corner

source scripts/checks_common.tcl
set name risk_report
set corner_roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
set corners [dict keys $corner_roles]
if {[info exists ::env(PAE_RISK_CORNERS)] && $::env(PAE_RISK_CORNERS) ne ""} {
    set corners $::env(PAE_RISK_CORNERS)
}

# Paths are timed at the slow and fast corners, and clock insertion at all three.
set path_corners {ss_100C_1v60 ff_n40C_1v95}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc manhattan {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Location of a pin or port in um
proc pin_xy {pin} {
    if {[$pin is_top_level_port]} {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
        return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        error "pin [get_full_name $pin] has no shape"
    }
    return [list [microns $x] [microns $y]]
}

proc mean_xy {points} {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
    return [list $x $y]
}

proc box_of {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc is_driver {pin} {
    set direction [get_property $pin direction]
    if {[$pin is_top_level_port]} {
        return [expr {$direction eq "input"}]
    }
    return [expr {$direction eq "output"}]
}

# Slack, ends and, for setup paths, the data part's pins, nets, cells and pin-to-pin span.
# A later search frees the path ends of an earlier one, so each is read before the next search.
proc path_record {path_end {geometry 1}} {
    if {$path_end eq ""} {
        error "no path"
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set record [dict create slack [get_property $path_end slack] start $start \
        end [get_full_name [get_property $path_end endpoint]]]
    if {!$geometry} {
        return $record
    }
    set pins {}
    set found 0
    foreach pin [[$path_end path] pins] {
        set pins [linsert $pins 0 $pin]
        if {[get_full_name $pin] eq $start} {
            set found 1
            break
        }
    }
    if {!$found} {
        error "path to [dict get $record end] does not pass its startpoint $start"
    }
    set nets {}
    set cells {}
    set span 0.0
    set previous ""
    foreach pin $pins {
        if {![$pin is_top_level_port]} {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[lindex $cells end] ne $cell} {
                lappend cells $cell
            }
        }
        if {$previous ne ""} {
            set span [expr {$span + [manhattan [pin_xy $previous] [pin_xy $pin]]}]
            set previous ""
        }
        if {[is_driver $pin]} {
            lappend nets [get_full_name [get_nets -of_objects $pin]]
            set previous $pin
        }
    }
    dict set record nets $nets
    dict set record cells $cells
    dict set record span $span
    dict set record start_xy [pin_xy [lindex $pins 0]]
    dict set record end_xy [pin_xy [lindex $pins end]]
    return $record
}

proc lowest_slack {records} {
    set worst ""
    foreach record $records {
        if {$worst eq "" || [dict get $record slack] < [dict get $worst slack]} {
            set worst $record
        }
    }
    return $worst
}

proc worst_path {args} {
    return [lindex [find_timing_paths {*}$args -sort_by_slack] 0]
}

# The worst path to each endpoint, by endpoint name
proc endpoint_records {side endpoints {geometry 1}} {
    set records {}
    foreach path_end [find_timing_paths -to $endpoints -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        set record [path_record $path_end $geometry]
        dict set records [dict get $record end] $record
    }
    return $records
}

# Routed length of each net in um, from the detailed route
proc routed_lengths {nets} {
    set nets [lsort -unique $nets]
    set listing [file join [file dirname $::env(PAE_CHECK_ROWS)] $::env(PAE_CHECK_SESSION).wire_length]
    file delete -force $listing
    report_wire_length -net $nets -detailed_route -file $listing
    set lengths {}
    if {[file exists $listing]} {
        set stream [open $listing]
        gets $stream
        while {[gets $stream line] >= 0} {
            if {![regexp {^drt: (\S+) ([0-9.]+) [0-9]+\s*$} $line -> net length]} {
                close $stream
                error "unparsed wire length line: $line"
            }
            dict set lengths [string map {\\ {}} $net] $length
        }
        close $stream
    }
    foreach net $nets {
        if {![dict exists $lengths $net]} {
            error "net $net has no detailed route"
        }
    }
    return $lengths
}

proc path_length {record lengths} {
    return [tcl::mathop::+ 0.0 {*}[lmap net [dict get $record nets] {dict get $lengths $net}]]
}

# Straight pieces of a net's detailed route, each x0 y0 x1 y1 in um
proc route_segments {net_name} {
    set net [sta::sta_to_db_net [get_nets $net_name]]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "net $net_name has no detailed route"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lmap value [lrange [$decoder getPoint] 0 1] {microns $value}]
            if {[llength $previous]} {
                lappend segments [concat $previous $point]
            }
            set previous $point
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        }
    }
    return $segments
}

proc overlaps {segment box} {
    lassign $segment x0 y0 x1 y1
    lassign $box left bottom right top
    return [expr {max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top}]
}

# Inputs that a register output reaches through buffers and inverters, and the buffers on the way
proc fanout_tree {pin} {
    set nets [list [[sta::sta_to_db_pin $pin] getNet]]
    set direct 0
    set buffers 0
    set loads {}
    set first 1
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *__diode_* $master]} continue
            if {$first} {
                incr direct
            }
            if {[regexp {__(clk)?(buf|inv)_} $master]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list [microns $x] [microns $y]]
            }
        }
        set first 0
    }
    return [list $direct $buffers $loads]
}

# Macro label from its instance name
proc macro_label {instance} {
    if {[regexp {^g_lane\[(\d)\]\.u_queue\.} $instance -> lane]} {
        return "lane $lane queue"
    }
    if {[regexp {^u_tset\.u_sram_(low|high)\.} $instance -> half]} {
        return "timing set $half"
    }
    return $instance
}

# One corner in its own session
if {[info exists ::env(PAE_CHECK_SESSION)]} {
    set corner $::env(PAE_CHECK_SESSION)
    set rows [open $::env(PAE_CHECK_ROWS) w]

    # The SDC picks the SRAM derates by the corner's role, which sign-off sets as a variable, so we set it the same way.
    set ::SIGNOFF_CORNER $corner
    set ::SIGNOFF_MODE func
    set ::SIGNOFF_ROLE [dict get $corner_roles $corner]
    lassign [load_timing $corner func] tree notes
    foreach note $notes {
        emit $rows note $note
    }
    emit $rows note "SDC read with corner role $::SIGNOFF_ROLE"
    if {!$tree} {
        emit $rows missing "clk_core has no clock tree in this database"
    }

    proc text {line} {
        emit $::rows text $line
    }

    proc missing {what} {
        emit $::rows missing $what
    }

    # Derates as the timer holds them
    set written [file join [file dirname $::env(PAE_CHECK_ROWS)] $corner.sdc]
    write_sdc $written
    set stream [open $written]
    set derates 0
    text "Derates in force, as the timer writes them back:"
    foreach line [split [read $stream] \n] {
        if {![string match set_timing_derate* $line]} continue
        if {[regexp {^set_timing_derate((?: -[a-z_]+)+) ([0-9.]+)(?: \[(?:get_lib_cells|get_cells) \{?([^\]\}]+)\}?\])?$} $line -> options value target]} {
            if {$target eq ""} {
                set target "every cell and net"
            }
            text [format "  %-24s %6.3f  %s" [string trim $options] $value $target]
            incr derates
        } else {
            missing "unparsed derate line in the written SDC: $line"
        }
    }
    close $stream
    if {!$derates} {
        missing "the SDC sets no derate"
    }

    # Floorplan
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]
    set die [$block getDieArea]
    set east_edge [microns [$die xMax]]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set instance [string map {\\ {}} [$inst getName]]
        lappend macros [list $instance [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] [$inst getOrient]]
    }
    set middle [expr {([lindex $core_box 1] + [lindex $core_box 3]) / 2.0}]
    set row_macros {north {} south {}}
    foreach macro $macros {
        lassign [lindex $macro 1] left bottom right top
        dict lappend row_macros [expr {($bottom + $top) / 2.0 > $middle ? "north" : "south"}] $macro
    }
    text ""
    text "Floorplan"
    text [format "  core x %.1f to %.1f, y %.1f to %.1f um; east edge of the die at x %.1f um" \
        [lindex $core_box 0] [lindex $core_box 2] [lindex $core_box 1] [lindex $core_box 3] $east_edge]
    set channels {}
    foreach row {north south} {
        set ordered [lsort -real -index {1 0} [dict get $row_macros $row]]
        foreach macro $ordered {
            lassign $macro instance box orient
            text [format "  %-5s %-16s x %6.1f to %6.1f, y %6.1f to %6.1f  %s" $row [macro_label $instance] {*}[list \
                [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]] $orient]
        }
        for {set index 1} {$index < [llength $ordered]} {incr index} {
            lassign [lindex $ordered [expr {$index - 1}]] left_name left_box
            lassign [lindex $ordered $index] right_name right_box
            set channel [list [lindex $left_box 2] [expr {min([lindex $left_box 1], [lindex $right_box 1])}] \
                [lindex $right_box 0] [expr {max([lindex $left_box 3], [lindex $right_box 3])}]]
            dict set channels "$row row, [macro_label $left_name] to [macro_label $right_name]" $channel
        }
    }
    if {[llength $macros] != 6 || [llength [dict get $row_macros north]] != 3} {
        missing "expected six macros in two rows of three, found [llength $macros] with [llength [dict get $row_macros north]] in the north row"
    }
    set south_tops [lmap macro [dict get $row_macros south] {lindex $macro 1 3}]
    set south_bottoms [lmap macro [dict get $row_macros south] {lindex $macro 1 1}]
    set north_bottoms [lmap macro [dict get $row_macros north] {lindex $macro 1 1}]
    set strip_top [tcl::mathfunc::min {*}$south_bottoms]
    set band [list [tcl::mathfunc::max {*}$south_tops] [tcl::mathfunc::min {*}$north_bottoms]]
    text [format "  band y %.1f to %.1f um (%.1f um), capture strip y %.1f to %.1f um" [lindex $band 0] [lindex $band 1] \
        [expr {[lindex $band 1] - [lindex $band 0]}] [lindex $core_box 1] $strip_top]
    dict for {label channel} $channels {
        text [format "  channel, %-40s x %6.1f to %6.1f, y %6.1f to %6.1f" $label [lindex $channel 0] [lindex $channel 2] [lindex $channel 1] [lindex $channel 3]]
    }

    # Register locations by cell name, from the clock pins
    set flop_xy {}
    foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
        dict set flop_xy [get_full_name [get_cells -of_objects $pin]] [pin_xy $pin]
    }

    # clk_core insertion at the port registers of each edge, and skew over every flop
    text ""
    text "Clock insertion, clk_core"
    if {[catch {
        set latencies [register_latencies clk_core]
        if {![dict size $latencies]} {
            error "no clk_core flop has a propagated clock latency"
        }
        set edges [dict create \
            west [concat \
                [lmap cell [get_fanout -from [get_ports {desc_valid desc_data[*]}] -endpoints_only -only_cells] {get_full_name $cell}] \
                [lmap cell [get_fanin -to [get_ports {desc_ready cpl_credit[*] cpl_fail[*]}] -startpoints_only -only_cells] {get_full_name $cell}]] \
            east [lmap cell [get_fanin -to [get_ports {vec_valid vec_state[*] vec_tset[*]}] -startpoints_only -only_cells] {get_full_name $cell}] \
            south [lsearch -all -inline -regexp [dict keys $latencies] {^g_lane\[\d\]\.u_capture\.}]]
        text [format "  %-7s %9s %8s %8s %8s %8s   %s" edge registers min mean max spread "mean location (um)"]
        dict for {edge members} $edges {
            set values {}
            set points {}
            foreach member [lsort -unique $members] {
                if {[dict exists $latencies $member]} {
                    lappend values [dict get $latencies $member]
                    lappend points [dict get $flop_xy $member]
                }
            }
            if {![llength $values]} {
                missing "insertion: no clk_core register found at the $edge edge"
                continue
            }
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            text [format "  %-7s %9d %8.3f %8.3f %8.3f %8.3f   %.0f, %.0f" $edge [llength $values] $low $mean $high \
                [expr {$high - $low}] {*}[mean_xy $points]]
        }
        set ordered [lsort -real -stride 2 -index 1 $latencies]
        lassign [lrange $ordered 0 1] earliest low
        lassign [lrange $ordered end-1 end] latest high
        text [format "  skew over all %d flops: %.3f ns, earliest %.3f ns (%s), latest %.3f ns (%s)" [dict size $latencies] \
            [expr {$high - $low}] $low $earliest $high $latest]
    } message]} {
        missing "insertion: $message"
    }

    if {$corner ni $path_corners} {
        text ""
        text "The vector bus, the issue decision, the timing-set read and the Gray buses are timed at [join $path_corners { and }] only."
        puts $rows done
        close $rows
        exit 0
    }

    # Vector bus, from each expander's lane vector register (V) to the merge register (M), port register (P) and pin
    text ""
    text "Vector bus"
    if {[catch {
        set ports [get_ports {vec_valid vec_state[*] vec_tset[*]}]
        set port_setup [endpoint_records max $ports]
        set port_hold [endpoint_records min $ports 0]
        set port_registers {}
        dict for {port record} $port_setup {
            lappend port_registers [get_pins -of_objects [get_cells -of_objects [get_pins [dict get $record start]]] -filter "lib_pin_name == D"]
        }
        set port_register_setup [endpoint_records max $port_registers]
        set port_register_hold [endpoint_records min $port_registers 0]
        set merge_registers {}
        dict for {pin record} $port_register_setup {
            lappend merge_registers [get_pins -of_objects [get_cells -of_objects [get_pins [dict get $record start]]] -filter "lib_pin_name == D"]
        }
        set merge_register_setup [endpoint_records max $merge_registers]
        set merge_register_hold [endpoint_records min $merge_registers 0]

        set nets {}
        foreach records [list $port_setup $port_register_setup $merge_register_setup] {
            dict for {end record} $records {
                lappend nets {*}[dict get $record nets]
            }
        }
        set lengths [routed_lengths $nets]

        # Chains by lane
        set chains {}
        foreach port [lsort -dictionary [dict keys $port_setup]] {
            set out [dict get $port_setup $port]
            set port_d [regsub {/Q$} [dict get $out start] /D]
            if {![dict exists $port_register_setup $port_d]} {
                missing "vector bus: no path to $port_d"
                continue
            }
            set to_port [dict get $port_register_setup $port_d]
            set merge_d [regsub {/Q$} [dict get $to_port start] /D]
            if {![dict exists $merge_register_setup $merge_d]} {
                missing "vector bus: no path to $merge_d"
                continue
            }
            set to_merge [dict get $merge_register_setup $merge_d]
            if {![dict exists $merge_register_hold $merge_d] || ![dict exists $port_register_hold $port_d] || ![dict exists $port_hold $port]} {
                missing "vector bus: no hold path on the chain to $port"
                continue
            }
            set lane shared
            if {![regexp {^g_lane\[(\d)\]\.u_expander\.} [dict get $to_merge start] -> lane] && [string match vec_state* $port]} {
                missing "vector bus: $port does not start at an expander ([dict get $to_merge start])"
                continue
            }
            set stages [list $to_merge $to_port $out]
            set leaves 0
            foreach record $stages {
                foreach net [dict get $record nets] {
                    foreach segment [route_segments $net] {
                        if {max([lindex $segment 1], [lindex $segment 3]) > [lindex $band 1] || min([lindex $segment 1], [lindex $segment 3]) < [lindex $band 0]} {
                            set leaves 1
                        }
                    }
                }
            }
            set holds [list [dict get $merge_register_hold $merge_d] [dict get $port_register_hold $port_d] [dict get $port_hold $port]]
            set stage_lengths [lmap record $stages {path_length $record $lengths}]
            set span [tcl::mathop::+ {*}[lmap record $stages {dict get $record span}]]
            dict lappend chains $lane [list $port $stages $holds $stage_lengths $span $leaves]
        }

        text [format "  %-6s %4s %8s %8s %8s %8s %8s %8s   %s" lane bits "V-M set" "V-M hld" "M-P set" "M-P hld" "out set" "out hld" "worst output bit"]
        foreach lane {0 1 2 3 shared} {
            if {![dict exists $chains $lane]} {
                missing "vector bus: no chain for lane $lane"
                continue
            }
            set lane_chains [dict get $chains $lane]
            set expected [expr {$lane eq "shared" ? 9 : 32}]
            if {[llength $lane_chains] != $expected} {
                missing "vector bus: lane $lane has [llength $lane_chains] bits, not $expected"
            }
            set worst {}
            foreach stage {0 1 2} {
                foreach kind {setup hold} {
                    set slacks [lmap chain $lane_chains {
                        dict get [lindex $chain [expr {$kind eq "setup" ? 1 : 2}] $stage] slack
                    }]
                    lappend worst [tcl::mathfunc::min {*}$slacks]
                }
            }
            set worst_out ""
            set worst_out_slack ""
            foreach chain $lane_chains {
                set slack [dict get [lindex $chain 1 2] slack]
                if {$worst_out eq "" || $slack < $worst_out_slack} {
                    set worst_out [lindex $chain 0]
                    set worst_out_slack $slack
                }
            }
            text [format "  %-6s %4d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f   %s" $lane [llength $lane_chains] {*}$worst $worst_out]
        }

        text ""
        text "  Longest chain of each lane, routed length in um (whole nets) and pin-to-pin span in um,"
        text "  and the number of the lane's bits with wire outside the band"
        text [format "  %-6s %-16s %8s %8s %8s %8s %8s %8s" lane port "V-M" "M-P" "P-pin" total span outside]
        foreach lane {0 1 2 3 shared} {
            if {![dict exists $chains $lane]} continue
            set longest ""
            foreach chain [dict get $chains $lane] {
                set total [tcl::mathop::+ {*}[lindex $chain 3]]
                if {$longest eq "" || $total > $longest_total} {
                    set longest $chain
                    set longest_total $total
                }
            }
            lassign $longest port stages holds stage_lengths span
            set outside [tcl::mathop::+ {*}[lmap chain [dict get $chains $lane] {lindex $chain 5}]]
            text [format "  %-6s %-16s %8.1f %8.1f %8.1f %8.1f %8.1f %8d" $lane $port {*}$stage_lengths \
                [tcl::mathop::+ {*}$stage_lengths] $span $outside]
        }

        text ""
        text "  Into the V registers (the expander's own cycle): worst slack (ns), cells and span (um) of the setup path"
        text [format "  %-6s %8s %8s %6s %8s   %s" lane setup hold cells span "setup path from"]
        foreach lane {0 1 2 3} {
            if {![dict exists $chains $lane]} continue
            set lane_data [lmap chain [dict get $chains $lane] {regsub {/Q$} [dict get [lindex $chain 1 0] start] /D}]
            set lane_data [get_pins $lane_data]
            set setup [path_record [worst_path -to $lane_data -path_delay max]]
            set hold [path_record [worst_path -to $lane_data -path_delay min] 0]
            text [format "  %-6s %8.3f %8.3f %6d %8.1f   %s" $lane [dict get $setup slack] [dict get $hold slack] \
                [llength [dict get $setup cells]] [dict get $setup span] [dict get $setup start]]
        }

        text ""
        text "  Register locations, mean of each lane's registers, and the x range of its V registers (um)"
        text [format "  %-6s %14s %14s %14s %15s   %s" lane "V register" "M register" "P register" "V x range" "P to east edge"]
        foreach lane {0 1 2 3 shared} {
            if {![dict exists $chains $lane]} continue
            set places {}
            foreach stage {0 1 2} {
                lappend places [mean_xy [lmap chain [dict get $chains $lane] {dict get [lindex $chain 1 $stage] start_xy}]]
            }
            set v_box [box_of [lmap chain [dict get $chains $lane] {dict get [lindex $chain 1 0] start_xy}]]
            text [format "  %-6s %14s %14s %14s %15s   %.1f" $lane {*}[lmap place $places {format "%.0f, %.0f" {*}$place}] \
                [format "%.0f to %.0f" [lindex $v_box 0] [lindex $v_box 2]] [expr {$east_edge - [lindex $places 2 0]}]]
        }
    } message]} {
        missing "vector bus: $message"
    }

    # One-cycle issue decision and its fan-out to the expanders
    text ""
    text "Issue decision"
    if {[catch {
        set unit_pins {}
        foreach pin [all_registers -data_pins] {
            if {[get_property $pin lib_pin_name] ne "D"} continue
            if {[regexp {^g_lane\[(\d)\]\.u_(expander|queue)\.} [get_full_name $pin] -> lane unit]} {
                dict lappend unit_pins "$unit $lane" $pin
            }
        }
        foreach pin [get_pins */GATE] {
            if {[regexp {^g_lane\[(\d)\]\.u_expander\.} [get_full_name $pin] -> lane]} {
                dict lappend unit_pins "expander $lane" $pin
            }
        }
        set scheduler_registers {}
        foreach cell [all_registers -cells] {
            if {[string match u_scheduler.* [get_full_name $cell]]} {
                lappend scheduler_registers $cell
            }
        }

        set lane_figures {}
        foreach lane {0 1 2 3} {
            if {![dict exists $unit_pins "expander $lane"] || ![dict exists $unit_pins "queue $lane"]} {
                missing "issue decision: no registers found in lane $lane's expander or queue"
                continue
            }
            set expander_pins [dict get $unit_pins "expander $lane"]
            set queue_pins [dict get $unit_pins "queue $lane"]

            # The lane's issue registers are the scheduler registers that reach its expander
            set issue_registers {}
            foreach cell [get_fanin -to $expander_pins -startpoints_only -only_cells] {
                if {[string match u_scheduler.* [get_full_name $cell]]} {
                    lappend issue_registers $cell
                }
            }
            if {![llength $issue_registers]} {
                missing "issue decision: no scheduler register reaches lane $lane's expander"
                continue
            }
            set issue_data [get_pins -of_objects $issue_registers -filter "lib_pin_name == D"]

            # The issue register that reaches most of the expander carries the stall
            set stall ""
            set stall_sinks -1
            foreach cell $issue_registers {
                set output [get_pins -of_objects $cell -filter "direction == output"]
                set sinks 0
                foreach sink [get_fanout -from $output -endpoints_only -only_cells] {
                    if {[regexp "^g_lane\\\[$lane\\\]\\.u_expander\\." [get_full_name $sink]]} {
                        incr sinks
                    }
                }
                if {$sinks > $stall_sinks} {
                    set stall $output
                    set stall_sinks $sinks
                }
            }

            set paths [dict create \
                decision [list [path_record [worst_path -to $issue_data -path_delay max]] \
                               [path_record [worst_path -to $issue_data -path_delay min] 0]] \
                fanout   [list [path_record [worst_path -from $issue_registers -to $expander_pins -path_delay max]] \
                               [path_record [worst_path -from $issue_registers -to $expander_pins -path_delay min] 0]] \
                queue    [list [path_record [worst_path -from $scheduler_registers -to $queue_pins -path_delay max]] \
                               [path_record [worst_path -from $scheduler_registers -to $queue_pins -path_delay min] 0]]]
            set nets {}
            dict for {stage pair} $paths {
                lappend nets {*}[dict get [lindex $pair 0] nets]
            }
            set lengths [routed_lengths $nets]

            lassign [fanout_tree $stall] direct buffers loads
            set driver_xy [pin_xy $stall]
            set expander_points [lmap pin $expander_pins {pin_xy $pin}]
            set expander_centre [mean_xy $expander_points]
            set farthest [tcl::mathfunc::max {*}[lmap load $loads {manhattan $driver_xy $load}]]
            dict set lane_figures $lane [list $issue_registers $stall $stall_sinks $paths $lengths \
                $direct $buffers $loads $driver_xy $expander_points $expander_centre $farthest [llength $expander_pins]]
        }

        text "  Worst path of each stage: setup and hold slack (ns), cells on the setup path, routed length (um), span (um)"
        text [format "  %-4s %-9s %8s %8s %6s %8s %8s   %s" lane stage setup hold cells length span "setup path"]
        foreach lane [dict keys $lane_figures] {
            lassign [dict get $lane_figures $lane] issue_registers stall stall_sinks paths lengths
            foreach stage {decision queue fanout} {
                lassign [dict get $paths $stage] setup hold
                text [format "  %-4s %-9s %8.3f %8.3f %6d %8.1f %8.1f   %s to %s" $lane $stage [dict get $setup slack] [dict get $hold slack] \
                    [llength [dict get $setup cells]] [path_length $setup $lengths] [dict get $setup span] [dict get $setup start] [dict get $setup end]]
            }
        }
        text ""
        text "  Issue registers, and the fan-out tree of the one that reaches most of the expander (sinks), in um"
        text [format "  %-4s %6s %6s %6s %7s %6s %14s %14s %8s" lane issue sinks direct buffers loads driver "expander mean" farthest]
        foreach lane [dict keys $lane_figures] {
            lassign [dict get $lane_figures $lane] issue_registers stall stall_sinks paths lengths direct buffers loads driver_xy \
                expander_points expander_centre farthest expander_count
            text [format "  %-4s %6d %6d %6d %7d %6d %14s %14s %8.1f" $lane [llength $issue_registers] \
                $stall_sinks $direct $buffers [llength $loads] [format "%.0f, %.0f" {*}$driver_xy] [format "%.0f, %.0f" {*}$expander_centre] $farthest]
            text "       stall register [get_full_name $stall]"
            text [format "       %d expander registers and clock gates in x %.0f to %.0f, y %.0f to %.0f; stall loads in x %.0f to %.0f, y %.0f to %.0f" \
                $expander_count {*}[lmap index {0 2 1 3} {lindex [box_of $expander_points] $index}] {*}[lmap index {0 2 1 3} {lindex [box_of $loads] $index}]]
        }
    } message]} {
        missing "issue decision: $message"
    }

    # Timing-set SRAM read data to its read register, launched on the falling edge
    text ""
    text "Timing-set read"
    if {[catch {
        set period [get_property [get_clocks clk_core] period]
        set srams [lsearch -all -inline -index 0 -regexp $macros {^u_tset\.}]
        if {[llength $srams] != 2} {
            error "expected two timing-set SRAMs under u_tset, found [llength $srams]"
        }
        text "  SRAM timing is from the typical-only views with the derates above, so these slacks are estimates."
        text [format "  %-16s %-6s %8s %8s %-6s %7s %7s %9s %8s %6s %9s" sram orient setup hold launch clk0 arc distance length load buffered]
        foreach sram $srams {
            lassign $sram instance box orient
            set outputs {}
            for {set bit 0} {$bit < 32} {incr bit} {
                lappend outputs [get_pins "$instance/dout0\[$bit\]"]
            }
            set setup_paths {}
            foreach path_end [find_timing_paths -through $outputs -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
                set record [path_record $path_end]
                dict set setup_paths [dict get $record start] $record
            }
            set hold_paths {}
            foreach path_end [find_timing_paths -through $outputs -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
                set record [path_record $path_end 0]
                dict set hold_paths [dict get $record start] $record
            }
            set nets {}
            set distances {}
            set loads {}
            set buffered 0
            foreach pin $outputs {
                set pin_name [get_full_name $pin]
                if {![dict exists $setup_paths $pin_name] || ![dict exists $hold_paths $pin_name]} {
                    missing "timing-set read: $pin_name reaches no register"
                    continue
                }
                set record [dict get $setup_paths $pin_name]
                lappend nets {*}[dict get $record nets]
                lappend distances [manhattan [dict get $record start_xy] [dict get $record end_xy]]
                lappend loads [expr {[[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max] * 1e15}]
                if {[llength [dict get $record cells]] > 2} {
                    incr buffered
                }
            }
            if {![dict size $setup_paths] || ![dict size $hold_paths]} continue
            set lengths [routed_lengths $nets]
            set worst_setup [lowest_slack [dict values $setup_paths]]
            set worst_hold [lowest_slack [dict values $hold_paths]]

            # Launch edge and clk0 arrival, and the SRAM's own arc, on the worst setup path
            set launch ""
            set output_arrival ""
            set vertex [lindex [[get_pins [dict get $worst_setup start]] vertices] 0]
            foreach transition {rise fall} {
                set iterator [$vertex path_iterator $transition max]
                while {[$iterator has_next]} {
                    set path [$iterator next]
                    if {[regexp {^\S+ \S+ \S+ clk_core (\^|v) } [$path tag]]} {
                        set arrival [ns [$path arrival]]
                        if {$output_arrival eq "" || $arrival > $output_arrival} {
                            set output_arrival $arrival
                        }
                    }
                }
                $iterator finish
            }
            set clock_vertex [lindex [[get_pins $instance/clk0] vertices] 0]
            set clock_arrival ""
            foreach transition {rise fall} edge [list 0.0 [expr {$period / 2.0}]] {
                set iterator [$clock_vertex path_iterator $transition max]
                while {[$iterator has_next]} {
                    set path [$iterator next]
                    if {[regexp {^\S+ \S+ \S+ clk_core (\^|v) \(clock prop\)} [$path tag]]} {
                        set arrival [ns [$path arrival]]
                        if {$output_arrival ne "" && $arrival <= $output_arrival && ($clock_arrival eq "" || $arrival > $clock_arrival)} {
                            set clock_arrival $arrival
                            set launch $transition
                            set insertion [expr {$arrival - $edge}]
                        }
                    }
                }
                $iterator finish
            }
            if {$launch eq ""} {
                missing "timing-set read: no clk_core arrival found at $instance/clk0"
                continue
            }
            set longest [tcl::mathfunc::max {*}[lmap net $nets {dict get $lengths $net}]]
            text [format "  %-16s %-6s %8.3f %8.3f %-6s %7.3f %7.3f %9.1f %8.1f %6.1f %6d/32" [macro_label $instance] $orient \
                [dict get $worst_setup slack] [dict get $worst_hold slack] $launch $insertion [expr {$output_arrival - $clock_arrival}] \
                [tcl::mathfunc::max {*}$distances] $longest [tcl::mathfunc::max {*}$loads] $buffered]
            text "       worst setup [dict get $worst_setup start] to [dict get $worst_setup end]"
            text "       worst hold  [dict get $worst_hold start] to [dict get $worst_hold end]"
        }
        text "  clk0 is the insertion at the SRAM clock pin for the launching edge, arc the SRAM's clk0 to dout0 delay as timed."
        text "  Distance is the largest pin-to-register span of the 32 bits (um), length the longest routed dout0 net (um),"
        text "  load the largest dout0 net capacitance (fF), buffered the number of bits with a cell between pin and register."
    } message]} {
        missing "timing-set read: $message"
    }

    # Where each Gray pointer bus runs. Its delay and spread come from the Gray-bus report.
    if {[catch {
        set buses {}
        foreach cell [get_cells {g_lane[*].u_capture.u_*_sync.first*}] {
            if {![regexp {^g_lane\[(\d+)\]\.u_capture\.u_(write|read)_sync\.first\[(\d+)\]} [get_full_name $cell] -> lane side bit]} continue
            set record [path_record [worst_path -to [get_pins -of_objects $cell -filter "lib_pin_name == D"] -path_delay max]]
            dict lappend buses "$lane $side" $record
        }
        foreach lane {0 1 2 3} {
            foreach side {write read} {
                if {![dict exists $buses "$lane $side"]} {
                    missing "Gray buses: no synchronizer found for lane $lane $side pointer"
                    continue
                }
                set records [dict get $buses "$lane $side"]
                set nets [concat {*}[lmap record $records {dict get $record nets}]]
                set lengths [routed_lengths $nets]
                set points {}
                set crossed {}
                foreach net [lsort -unique $nets] {
                    foreach segment [route_segments $net] {
                        lappend points [lrange $segment 0 1] [lrange $segment 2 3]
                        dict for {label channel} $channels {
                            if {[overlaps $segment $channel]} {
                                dict set crossed $label 1
                            }
                        }
                    }
                }
                foreach record $records {
                    lappend points [dict get $record start_xy] [dict get $record end_xy]
                }
                set box [box_of $points]
                if {[lindex $box 3] <= $strip_top} {
                    set region strip
                } elseif {[lindex $box 1] >= [lindex $band 0] && [lindex $box 3] <= [lindex $band 1]} {
                    set region band
                } else {
                    set region mixed
                }
                set channel_list [expr {[dict size $crossed] ? [join [dict keys $crossed] {; }] : "none"}]
                emit $rows row gray $lane $side [llength $records] \
                    [tcl::mathfunc::max {*}[lmap record $records {dict get $record span}]] \
                    [tcl::mathfunc::max {*}[lmap net $nets {dict get $lengths $net}]] \
                    {*}$box $region $channel_list
            }
        }
    } message]} {
        missing "Gray buses: $message"
    }

    puts $rows done
    close $rows
    exit 0
}

# Sessions
# The reports go to build/checks, or beside the sessions' files when a deliberate bad input is applied.
set work build/checks
set session_work build/checks/$name
if {[info exists ::env(PAE_CHECK_EDIT)] && $::env(PAE_CHECK_EDIT) ne ""} {
    set session_work build/checks/${name}_fault
    set work $session_work
}
foreach corner $corners {
    if {![dict exists $corner_roles $corner]} {
        error "unknown corner $corner (known: [dict keys $corner_roles])"
    }
}
puts "Known risks, functional mode, at [join $corners {, }]"
set results [run_sessions $name [info script] $corners]

# Gray-bus delays and spreads, from the project's Gray-bus report
set gray {}
set gray_notes {}
set gray_status ""
set timed 0
foreach corner $corners {
    if {$corner in $path_corners} {
        set timed 1
    }
}
if {$timed} {
    file mkdir $session_work
    set gray_log [file join $session_work gray_report.log]
    catch {exec timeout 3600 openroad -exit -no_init scripts/gray_report.tcl > $gray_log 2>@1}
    if {[file exists $gray_log]} {
        set stream [open $gray_log]
        foreach line [split [read $stream] \n] {
            if {[regexp {^(pass|FAIL)  lane (\d) (write|read) pointer, (\S+)\s+(\S+) to (\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} \
                    $line -> verdict lane side corner launch capture delay spread latency_delay latency_spread]} {
                dict set gray $corner "$lane $side" [list $verdict $launch $capture $delay $spread $latency_delay $latency_spread]
            } elseif {[regexp {^  database (.*)$} $line -> database]} {
                lappend gray_notes $database
            }
        }
        close $stream
    }
    set gray_status "see $gray_log"
}

foreach corner $corners {
    lassign [dict get $results $corner] finished lines reason
    set notes {}
    set body {}
    set problems {}
    set database ""
    set gray_rows {}
    foreach line $lines {
        switch -- [lindex $line 0] {
            note {
                lappend notes "  [lindex $line 1]"
                regexp {^database (.*)$} [lindex $line 1] -> database
            }
            text {
                lappend body [lindex $line 1]
            }
            missing {
                lappend problems [lindex $line 1]
            }
            row {
                if {[lindex $line 1] eq "gray"} {
                    dict set gray_rows "[lindex $line 2] [lindex $line 3]" [lrange $line 4 end]
                } else {
                    lappend problems "unparsed line from the session: $line"
                }
            }
            default {
                lappend problems "unparsed line from the session: $line"
            }
        }
    }
    set report [concat [list "Known risks at $corner, functional mode"] $notes [list ""] $body]
    if {!$finished} {
        lappend problems "openroad did not finish: $reason"
    }

    # Gray-bus figures beside the place of each bus
    if {$finished && $corner in $path_corners} {
        lappend report ""
        lappend report "Gray buses (delay and spread from the Gray-bus report, in ns; starred figures with clock latency)"
        if {$database ne "" && [llength $gray_notes] && [lsort -unique $gray_notes] ne [list $database]} {
            lappend problems "the Gray-bus report read [lsort -unique $gray_notes], not $database"
        }
        lappend report [format "  %-22s %-18s %7s %7s %7s %7s %7s %8s  %-7s %s" bus clocks delay spread "delay*" "spread*" span length region "channels crossed"]
        foreach lane {0 1 2 3} {
            foreach side {write read} {
                set label "lane $lane $side pointer"
                if {![dict exists $gray $corner "$lane $side"]} {
                    lappend problems "Gray buses: no figures for the $label at $corner ($gray_status)"
                    continue
                }
                if {![dict exists $gray_rows "$lane $side"]} {
                    lappend problems "Gray buses: no place for the $label"
                    continue
                }
                lassign [dict get $gray $corner "$lane $side"] verdict launch capture delay spread latency_delay latency_spread
                lassign [dict get $gray_rows "$lane $side"] bits span length left bottom right top region channels
                if {$bits != 5} {
                    lappend problems "Gray buses: the $label has $bits bits, not 5"
                }
                lappend report [format "  %-22s %-18s %7.3f %7.3f %7.3f %7.3f %7.1f %8.1f  %-7s %s" $label "$launch to $capture" \
                    $delay $spread $latency_delay $latency_spread $span $length $region $channels]
            }
        }
        lappend report "  Span is the largest launch-to-capture pin span of the bus, length its longest routed net (um)."
        lappend report "  Region: strip when the whole bus lies below the south macro row, band when inside the band."
    }

    lappend report ""
    if {[llength $problems]} {
        foreach problem $problems {
            lappend report "MISSING  $problem"
        }
    } else {
        lappend report "Every figure above was found and read."
    }
    file mkdir $work
    set output [file join $work risk_$corner.txt]
    set stream [open $output w]
    puts $stream [join $report \n]
    close $stream

    puts ""
    foreach line $report {
        puts $line
    }
    if {[llength $problems]} {
        judge 0 "risk figures, $corner" "[llength $problems] missing or unread, see $output"
    } else {
        judge 1 "risk figures, $corner" "written to $output"
    }
}
finish $name
