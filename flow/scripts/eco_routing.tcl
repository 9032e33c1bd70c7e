# Routing steps shared by the ECO rounds

proc eco_source_hook {variable} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        uplevel #0 [list source $::env($variable)]
    }
}

# Tool options from flow variables that are set, as {VARIABLE -option ...} pairs
proc eco_options {pairs} {
    set arguments {}
    foreach {variable option} $pairs {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            lappend arguments $option $::env($variable)
        }
    }
    return $arguments
}

# Pin access computed afresh, as the flow's global routing step does
proc eco_pin_access {} {
    pin_access {*}[eco_options {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                                VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer}]
}

# Fillers out and global routing opened for incremental change
# Without pin access first, the router stopped on run S3 at a pin that it found no access point for (DRT-1231).
# A round that resizes cells computes it after the change instead, see eco_electrical.tcl.
proc eco_open_routing {{access first}} {
    remove_fillers
    eco_source_hook PRE_GLOBAL_ROUTE_TCL
    if {$access eq "first"} {
        eco_pin_access
    }
    global_route -start_incremental
}

# Legalisation of new and resized cells, with every other cell held where it is
# A changed cell keeps a free site on each side, so that the pin access of its unchanged neighbours stays as the
# flow's router left it.
proc eco_legalise {block changed} {
    foreach inst $changed {
        dpl::set_padding_inst $inst 1 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $changed {
        dpl::set_padding_inst $inst 0 0
    }
}

proc eco_drc_count {file} {
    set stream [open $file]
    set count [regexp -all -line {^violation type} [read $stream]]
    close $stream
    return $count
}

# Touched nets routed again, then the flow's antenna repair after detailed routing
# The router can stop on a pin that it finds no access point for, on a net that the change did not touch
# (DRT-1231; on S10's database even with no change at all, trial E1). The failed call leaves the session with no
# usable wires, so a retry in the same session routes the whole design again (about 20 minutes at 8 threads).
# With PAE_ECO_ACCESS_RESTART set, the round instead writes the pins to access_pins.txt in its work folder and
# stops; the ECO stage then runs the round again, and this procedure destroys those pins' nets' wires with the
# touched ones before the first call (trial E2: the same database then routed from 106 violations to none).
# Without it, or if a restarted round meets the error again, the nets' wires are destroyed and routed again in
# the same session, up to three times.
proc eco_route {block touched work report log_path} {
    set access_file $work/access_pins.txt
    if {[file exists $access_file]} {
        set stream [open $access_file]
        set names [split [string trim [read $stream]] \n]
        close $stream
        foreach pin_name $names {
            set net [eco_pin_net $block $pin_name]
            if {$net ni $touched} {
                lappend touched $net
            }
            puts $report "routed again after DRT-1231 in the round's first run: [$net getName], at $pin_name"
        }
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $work/congestion.rpt
    set route_arguments [concat [list -output_drc $work/route_drc.rpt -verbose 1] \
        [eco_options {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                      VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer OR_SEED -or_seed OR_K -or_k
                      PAE_ECO_DROUTE_END_ITERATION -droute_end_iter}]]
    set restart [expr {[info exists ::env(PAE_ECO_ACCESS_RESTART)] && $::env(PAE_ECO_ACCESS_RESTART) eq "1"
                       && ![file exists $access_file]}]
    for {set attempt 1} {[catch {detailed_route {*}$route_arguments} message]} {incr attempt} {
        set stream [open $log_path]
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
        close $stream
        if {$attempt >= 3 || ![llength $pins]} {
            error "detailed routing failed: $message"
        }
        if {$restart} {
            set stream [open $access_file w]
            foreach {match pin_name} $pins {
                eco_pin_net $block $pin_name
                puts $stream $pin_name
            }
            close $stream
            puts $report "DRT-1231 at [join [dict values $pins] {, }]: the round stops, to run again with those nets rerouted"
            close $report
            error "DRT-1231: pins written to $access_file for the round's second run"
        }
        global_route -start_incremental
        foreach {match pin_name} $pins {
            set net [eco_pin_net $block $pin_name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts $report "rerouted after DRT-1231: [$net getName], at $pin_name"
        }
        global_route -end_incremental -congestion_report_file $work/congestion_$attempt.rpt
    }
    puts $report "router violations after the change: [eco_drc_count $work/route_drc.rpt]"
    eco_antenna_rounds $route_arguments $work $report
    return [eco_drc_count $work/route_drc.rpt]
}

# Net on a pin that the router names (instance/terminal, with the router's escapes)
proc eco_pin_net {block pin_name} {
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm_name]} {
        error "cannot read the pin name $pin_name"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "DRT-1231 names $pin_name, which is not in the database"
    }
    return [[$inst findITerm $mterm_name] getNet]
}

# The flow's antenna repair after detailed routing: diodes, then the router again, for as many rounds as the
# flow allows or until no net breaks a rule. A round writes one line to the report (a channel).
proc eco_antenna_rounds {route_arguments work report} {
    if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)]} {
        set round 0
        while {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {
            incr round
            repair_antennas
            detailed_route {*}$route_arguments
            puts $report "antenna round $round: router violations [eco_drc_count $work/route_drc.rpt]"
        }
    }
}

# Nets that still break an antenna rule, by the flow's checker, with its report in the work folder
proc eco_antenna_count {work} {
    check_antennas -report_file $work/antennas_after.log
    set stream [open $work/antennas_after.log]
    set left [regexp -all -line {^Net: } [read $stream]]
    close $stream
    return $left
}

# Fill, supplies and the antenna count left, then the database
# The report is closed here, and the database written only when the router left no violation.
proc eco_finish {work report violations output} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    puts $report "antenna nets after the change: [eco_antenna_count $work]"
    close $report
    if {$violations > 0} {
        error "the router left $violations violations, see $work/route_drc.rpt"
    }
    write_db $output
}
