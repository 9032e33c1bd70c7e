# Frame close: a metal-only change on the base routed database

# Each lane's frame_open register gets a spare mux2 ahead of its functional D pin: A0 takes the old next state,
# A1 stays on the spare group's tie-low net and S takes the next state of the lane's fail register, so a
# descriptor that completes with cpl_fail clears the frame. No cell is added, moved or resized.
#
# The changed nets are routed again by the flow's incremental global and detailed routing. The router also
# moves a few neighbours to reach the spare pins, which the round lists. Holding every other net as special
# wiring left violations that the router could not clear, and crashed it (trials F2 and F3, runs/frame_close.rst).

set input $::env(PAE_ECO_INPUT)
set output $::env(PAE_ECO_OUTPUT)
set work $::env(PAE_ECO_WORK)
file mkdir $work
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(PAE_ECO_REPORT) w]
source [file join [file dirname [info script]] eco_routing.tcl]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Shapes of a net's wire, as {layer x_min y_min x_max y_max}, vias by name
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

proc wire_signature {net} {
    return [lsort [wire_shapes $net]]
}

proc wire_layers {net} {
    set layers {}
    foreach shape [wire_shapes $net] {
        set layer [lindex $shape 0]
        if {[string match met* $layer] && $layer ni $layers} {
            lappend layers $layer
        }
    }
    return [lsort $layers]
}

proc wire_length {net} {
    set length 0
    foreach shape [wire_shapes $net] {
        lassign $shape layer x_min y_min x_max y_max
        if {[string match met* $layer]} {
            incr length [expr {max($x_max - $x_min, $y_max - $y_min)}]
        }
    }
    return $length
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc find_register {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "register $name is not in the database"
    }
    return $inst
}

# Wires before the change
set before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [wire_signature $net]
    }
}

# Routing opened for the change
# The incremental global router routes only nets that change after it opens, new nets among them.
eco_pin_access
global_route -start_incremental

# Spare mux for each lane
# The mux of the lane's spare groups that needs the least new wire to the frame_open D pin and to the drivers of
# the old next state and of fail's next state. fail's D net runs up to 300 um from its driver beside the expander
# to the register, so the mux taps it near the driver.
# A spare listed in PAE_FRAME_CLOSE_SKIP is passed over (see the upper-layer check at the end).
set skipped {}
if {[info exists ::env(PAE_FRAME_CLOSE_SKIP)]} {
    set skipped $::env(PAE_FRAME_CLOSE_SKIP)
}
foreach name $skipped {
    puts $report "passed over: $name, whose route needed met5 in an earlier attempt"
}
set changed_nets {}
set net_spares {}
for {set lane 0} {$lane < 4} {incr lane} {
    set frame_register [find_register $block "g_lane\\\[$lane\\\].u_expander.frame_open\$_DFFE_PN0P_"]
    set fail_register [find_register $block "g_lane\\\[$lane\\\].u_expander.fail\$_DFF_PN0_"]
    set data_pin [$frame_register findITerm D]
    set old_net [$data_pin getNet]
    set fail_pin [$fail_register findITerm D]
    set fail_net [$fail_pin getNet]
    set targets [list [pin_centre $data_pin] [pin_centre [net_driver $old_net]] [pin_centre [net_driver $fail_net]]]

    set mux ""
    foreach inst [$block getInsts] {
        if {![string match "spare_expander${lane}_*_mux2_2_0" [$inst getName]] || [$inst getName] in $skipped} continue
        set output_spot [pin_centre [$inst findITerm X]]
        set wire 0
        foreach target $targets {
            incr wire [distance $output_spot $target]
        }
        if {$mux eq "" || $wire < $best_wire} {
            set mux $inst
            set best_wire $wire
        }
    }
    if {$mux eq ""} {
        error "no spare mux2_2 beside expander $lane"
    }
    set tie_net [[$mux findITerm A1] getNet]
    if {![string match spare_*_low [$tie_net getName]] || [[$mux findITerm X] getNet] ne "NULL"} {
        error "[$mux getName] is not an unused spare"
    }

    # Rewiring
    # The spare is dont_touch, which refuses every connection (ODB-0370), so that is lifted around the change.
    set next_net [odb::dbNet_create $block "g_lane\[$lane\].u_expander.frame_close_next"]
    $mux setDoNotTouch 0
    $data_pin disconnect
    [$mux findITerm A0] disconnect
    [$mux findITerm S] disconnect
    [$mux findITerm A0] connect $old_net
    [$mux findITerm S] connect $fail_net
    [$mux findITerm X] connect $next_net
    $data_pin connect $next_net
    $mux setDoNotTouch 1
    lappend changed_nets $old_net $next_net $fail_net $tie_net
    foreach net [list $old_net $next_net $fail_net $tie_net] {
        dict set net_spares [$net getName] [$mux getName]
    }

    lassign [$mux getLocation] mux_x mux_y
    lassign [pin_centre $data_pin] data_x data_y
    puts $report [format "lane %d: %s at (%.2f, %.2f) um, %.1f um from %s/D; A0 %s, S %s, A1 %s, X %s" \
        $lane [$mux getName] [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}] \
        [expr {[distance [pin_centre [$mux findITerm X]] [list $data_x $data_y]] / double($dbu)}] \
        [$frame_register getName] [$old_net getName] [$fail_net getName] [$tie_net getName] [$next_net getName]]
}

# Changed nets routed again
# met4 gets no global routing capacity, which keeps the change's guides on met1 to met3, though the detailed router
# may still jog through met4. The fillers stay: the change moves no cell.
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_global_routing_layer_adjustment met4 1.0
global_route -end_incremental -congestion_report_file $work/congestion.rpt
detailed_route -output_drc $work/route_drc.rpt -verbose 1 \
    {*}[eco_options {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                     VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer OR_SEED -or_seed OR_K -or_k
                     PAE_ECO_DROUTE_END_ITERATION -droute_end_iter}]
set violations [eco_drc_count $work/route_drc.rpt]
puts $report "router violations: $violations"

# Other nets that the router moved
set moved {}
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $changed_nets} continue
    if {![dict exists $before [$net getName]] || [wire_signature $net] ne [dict get $before [$net getName]]} {
        lappend moved $net
    }
}
puts $report "other nets moved by the router: [llength $moved]"
foreach net $moved {
    puts $report "moved: [$net getName] ([$net getSigType]), layers [wire_layers $net]"
}

# Antennas and the change's wires
check_antennas -report_file $work/antennas.log
set stream [open $work/antennas.log]
set antenna_nets [regexp -all -line {^Net: } [read $stream]]
close $stream
puts $report "antenna nets: $antenna_nets"
set upper_layers 0
set unrouted 0
foreach net $changed_nets {
    set layers [wire_layers $net]
    if {"met5" in $layers} {
        incr upper_layers
        set spare [dict get $net_spares [$net getName]]
        if {$spare ni $skipped} {
            lappend skipped $spare
        }
    }
    if {![llength $layers]} {
        incr unrouted
    }
    puts $report [format "routed: %s, %.1f um on %s" [$net getName] [expr {[wire_length $net] / double($dbu)}] $layers]
}
close $report

# Upper layers
# met5 and via4 stay as they are. The spare of a changed net that the router took onto met5 is written to skip.txt,
# and eco/frame_close.mk runs the stage again from the same database with that spare passed over.
if {$upper_layers > 0 && $violations == 0 && $antenna_nets == 0 && $unrouted == 0} {
    set stream [open $work/skip.txt w]
    puts $stream $skipped
    close $stream
}
if {$violations > 0 || $antenna_nets > 0 || $upper_layers > 0 || $unrouted > 0} {
    error "the change left $violations router violations, $antenna_nets antenna nets, $upper_layers nets on met5\
        and $unrouted nets with no wire, see $work"
}
write_db $output
