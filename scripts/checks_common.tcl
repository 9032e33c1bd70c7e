# Database choice, timing sessions and tallies for the project's own checks

set results_dir build/flow/results/sky130hd/ullswater_pae/base
set liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_libs {
    ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib
    tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80.lib
    ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib
}

# The database named by PAE_CHECK_ODB, or else the flow's newest
proc newest_database {} {
    if {[info exists ::env(PAE_CHECK_ODB)] && $::env(PAE_CHECK_ODB) ne ""} {
        if {![file exists $::env(PAE_CHECK_ODB)]} {
            error "PAE_CHECK_ODB names no file: $::env(PAE_CHECK_ODB)"
        }
        return $::env(PAE_CHECK_ODB)
    }
    set candidates {}
    foreach path [glob -nocomplain $::results_dir/*.odb] {
        if {[string match *-failed* [file tail $path]]} continue
        lappend candidates [list [file mtime $path] [file tail $path] $path]
    }
    if {![llength $candidates]} {
        error "no database in $::results_dir"
    }
    # Ties in time go to the later stage name (3_place.odb is a copy of 3_5_place_dp.odb).
    set ordered [lsort -integer -decreasing -index 0 [lsort -decreasing -index 1 $candidates]]
    return [lindex $ordered 0 2]
}

# Deliberate bad input: an odb edit from tests/cases, applied in memory only
proc apply_edit {} {
    if {[info exists ::env(PAE_CHECK_EDIT)] && $::env(PAE_CHECK_EDIT) ne ""} {
        puts "edit: $::env(PAE_CHECK_EDIT)"
        source $::env(PAE_CHECK_EDIT)
        return $::env(PAE_CHECK_EDIT)
    }
    return ""
}

proc is_routed {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Buffers and inverters between a clock port and its registers; none before clock tree synthesis
proc clock_tree_cells {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return 0
    }
    set count 0
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?(buf|inv)_} $master]} {
                incr count
            } elseif {![regexp {__(s?dlclkp|mux2)_} $master]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $count
}

# Timing session: one corner, one mode, the committed SDC
proc load_timing {corner mode} {
    read_liberty $::liberty_dir/[dict get $::corner_libs $corner]
    foreach view [lsort [glob build/flow/views/*.lib]] {
        read_liberty $view
    }
    set database [newest_database]
    read_db $database
    set block [ord::get_db_block]
    set edit [apply_edit]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            error "$database is not placed ([$inst getName] has no location)"
        }
    }

    set tree [expr {[clock_tree_cells clk_core] > 1}]
    if {$tree} {
        set ::clock_tree_built 1
    }

    # Parasitics come first, so that at_mean_arrival in the SDC measures the tree with them, and again after,
    # because loads that the SDC sets are otherwise timed wrongly against a SPEF that was read before them.
    set spef ""
    set routed [is_routed $block]
    if {$routed} {
        set level ullswater_pae
        if {[info exists ::env(PAE_CHECK_SIGNOFF)] && $::env(PAE_CHECK_SIGNOFF) ne ""} {
            set level $::env(PAE_CHECK_SIGNOFF)
        }
        foreach candidate [list build/signoff/$level/parasitics/$corner.spef [file rootname $database].spef] {
            if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $database]} {
                set spef $candidate
                break
            }
        }
    }
    if {$spef ne ""} {
        read_spef $spef
        set parasitics "read from $spef"
    } else {
        source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement (the platform's set_layer_rc and set_wire_rc)"
        if {$routed} {
            append parasitics ", because the routed database has no SPEF beside it"
        }
    }
    # The SRAM derates follow the corner's role, as in the sign-off timer.
    set ::SIGNOFF_ROLE [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
    read_sdc constraints/ullswater_pae.$mode.sdc
    if {$tree} {
        set_propagated_clock [all_clocks]
    }
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }

    set notes [list "database $database" "corner $corner, mode $mode" "parasitics $parasitics"]
    lappend notes [expr {$tree ? "clocks propagated through the built tree" : "no clock tree yet: clocks are ideal"}]
    if {$edit ne ""} {
        lappend notes "deliberate bad input applied: $edit"
    }
    return [list $tree $notes]
}

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Clock latency of a register clock pin, midway between early and late, as for the port budgets
proc pin_latency {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
                lappend times [ns [$path arrival]]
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

# Latency of every flop on a clock, by cell name; SRAMs, clock gates and latches are left out
proc register_latencies {clock} {
    sta::worst_slack_cmd max
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {![is_flop $cell]} continue
        set latency [pin_latency $pin $clock]
        if {$latency ne ""} {
            dict set latencies [get_full_name $cell] $latency
        }
    }
    return $latencies
}

# Sessions: the script runs itself once for each session, in its own openroad, and reads back its rows.
# A child writes "note TEXT" and "row FIELDS..." lines, then "done".
proc run_sessions {name script sessions} {
    set work build/checks/$name
    if {[info exists ::env(PAE_CHECK_EDIT)] && $::env(PAE_CHECK_EDIT) ne ""} {
        append work _fault
    }
    file mkdir $work
    set results {}
    foreach session $sessions {
        set rows $work/$session.rows
        set log $work/$session.log
        file delete -force $rows
        set ::env(PAE_CHECK_SESSION) $session
        set ::env(PAE_CHECK_ROWS) $rows
        set status [catch {exec timeout 1800 openroad -exit -no_init -threads 4 $script >& $log}]
        unset ::env(PAE_CHECK_SESSION)
        set lines {}
        set done 0
        if {[file exists $rows]} {
            set stream [open $rows]
            foreach line [split [read $stream] \n] {
                if {$line eq "done"} {
                    set done 1
                } elseif {$line ne ""} {
                    lappend lines $line
                }
            }
            close $stream
        }
        set reason "see $log"
        if {![catch {exec grep -m 1 -E {^Error|\[ERROR} $log} first_error]} {
            set reason "$first_error ($log)"
        }
        dict set results $session [list [expr {$done && !$status}] $lines $reason]
    }
    return $results
}

proc emit {stream args} {
    puts $stream $args
    flush $stream
}

set passed 0
set failed 0
set failures {}

# A failing item keeps its name and, where it has one, the figure that missed
proc judge {ok name detail {figure ""}} {
    if {$ok} {
        puts [format "pass  %-40s %s" $name $detail]
        incr ::passed
    } else {
        puts [format "FAIL  %-40s %s" $name $detail]
        incr ::failed
        lappend ::failures [list $name $figure]
    }
}

# Open items
# A row of tb/pending keyed CHECK/ITEM lists one item of one check, ITEM being the item's name in lower case with
# every run of other characters as one underscore. The row's second field is the figure up to which the miss stands
# open. The item then prints OPEN while it misses by no more than that; any other failure of the check, a miss past
# the figure, a row on an item that passed and a row without an item all fail. PAE_CHECK_PENDING names another list,
# which the deliberate bad inputs use.
proc item_key {item} {
    return [string trim [regsub -all {[^a-z0-9]+} [string tolower $item] _] _]
}

proc pending_rows {name} {
    set list tb/pending
    if {[info exists ::env(PAE_CHECK_PENDING)] && $::env(PAE_CHECK_PENDING) ne ""} {
        set list $::env(PAE_CHECK_PENDING)
    }
    set stream [open $list]
    set lines [split [read $stream] \n]
    close $stream
    set rows {}
    foreach line $lines {
        if {![regexp {^(\S+)\s+(\S+)\s+(.*)$} $line -> key figure reason]} continue
        if {$key eq $name || [string match $name/* $key]} {
            dict set rows [string range $key [string length $name/] end] [list $figure $reason]
        }
    }
    return $rows
}

proc finish {name} {
    puts "$name: $::passed passed, $::failed failed"
    set rows [pending_rows $name]
    set unlisted 0
    set open 0
    foreach failure $::failures {
        lassign $failure item figure
        set key [item_key $item]
        if {![dict exists $rows $key]} {
            incr unlisted
            continue
        }
        lassign [dict get $rows $key] limit reason
        dict unset rows $key
        if {$figure ne "" && [string is double -strict $limit] && $figure <= $limit} {
            puts [format "OPEN  %-40s %s, listed in tb/pending up to %s: %s" $item $figure $limit $reason]
            incr open
        } else {
            puts [format "FAIL  %-40s %s, past the figure listed in tb/pending (%s)" $item $figure $limit]
            incr unlisted
        }
    }
    dict for {key row} $rows {
        if {$key eq ""} {
            puts "FAIL  tb/pending row $name names no item: key it $name/ITEM"
        } else {
            puts "FAIL  tb/pending lists $name/$key, which did not fail: remove the row"
        }
        incr unlisted
    }
    if {$unlisted} {
        exit 1
    }
    if {$open} {
        puts "$name: OPEN, $open listed in tb/pending"
    }
    exit 0
}
