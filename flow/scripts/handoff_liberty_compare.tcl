# Port arcs of each corner's Liberty against the port timing summary of that corner
# Usage: tclsh flow/scripts/handoff_liberty_compare.tcl HANDOFF_DIR CORNER...

set out [lindex $argv 0]
set corners [lrange $argv 1 end]

proc numbers {text} {
    return [lmap item [split [string map {\" ""} $text] ,] {string trim $item}]
}

# Liberty pins as written by OpenSTA: {pin {direction D capacitance C timings {{related_pin R timing_type T tables {NAME {INDEX VALUES}}}}}}
# Any line of another form stops the comparison.
proc read_pins {path} {
    set stream [open $path]
    set text [string map [list "\\\n" ""] [read $stream]]
    close $stream
    set stack {}
    set pins {}
    set units {}
    set number 0
    foreach line [split $text \n] {
        incr number
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> group name]} {
            set parent [lindex $stack end]
            lappend stack $group
            set name [string trim [string map {\" ""} $name]]
            if {$group eq "pin"} {
                set pin $name
                dict set pins $pin [dict create direction "" capacitance 0.0 timings {}]
            } elseif {$group eq "timing"} {
                set timing [dict create related_pin "" timing_type "" tables {}]
            } elseif {$parent eq "timing"} {
                set index {}
                set values {}
            }
        } elseif {$line eq "\}"} {
            if {![llength $stack]} {
                error "$path line $number: a closing brace too many"
            }
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {$group eq "timing"} {
                dict with pins $pin {
                    lappend timings $timing
                }
            } elseif {[lindex $stack end] eq "timing"} {
                dict set timing tables $group [list $index $values]
            }
        } elseif {[regexp {^(\w+)\s*:\s*(.*?)\s*;?$} $line -> key value]} {
            set value [string map {\" ""} $value]
            switch [lindex $stack end] {
                library {
                    dict set units $key $value
                }
                pin {
                    if {$key in {direction capacitance}} {
                        dict set pins $pin $key $value
                    }
                }
                timing {
                    if {$key in {related_pin timing_type}} {
                        dict set timing $key $value
                    }
                }
            }
        } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
            if {$key eq "index_1"} {
                set index [numbers $value]
            } elseif {$key eq "values"} {
                set values [numbers $value]
            } elseif {$key eq "capacitive_load_unit"} {
                dict set units $key [string map {" " ""} $value]
            } elseif {$key ni {library_features}} {
                error "$path line $number: unknown complex attribute: $line"
            }
        } else {
            error "$path line $number: not understood: $line"
        }
    }
    if {[llength $stack]} {
        error "$path: [llength $stack] groups left open"
    }
    if {![dict exists $units time_unit] || [dict get $units time_unit] ne "1ns"
            || ![dict exists $units capacitive_load_unit] || [dict get $units capacitive_load_unit] ne "1,pF"} {
        error "$path: units are not ns and pF"
    }
    return $pins
}

# Linear in the load, and extrapolated past the table's ends as the timer does
proc table_value {index values load} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    if {[llength $index] != [llength $values]} {
        error "table of [llength $index] loads and [llength $values] values"
    }
    set segment 0
    while {$segment < [llength $index] - 2 && $load > [lindex $index $segment+1]} {
        incr segment
    }
    lassign [lrange $index $segment $segment+1] x0 x1
    lassign [lrange $values $segment $segment+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Values of the arcs of some timing types on the pins of one bus, at one load
proc arc_values {pins names types tables load_of} {
    set found {}
    foreach name $names {
        set pin [dict get $pins $name]
        set load [expr {[dict get $pin capacitance] + ([dict exists $load_of $name] ? [dict get $load_of $name] : 0.0)}]
        foreach timing [dict get $pin timings] {
            if {[dict get $timing timing_type] ni $types} continue
            dict for {table entry} [dict get $timing tables] {
                if {$table in $tables} {
                    lappend found [table_value {*}$entry $load]
                }
            }
        }
    }
    return $found
}

# Loads that the resolved constraints put on the outputs
set stream [open $out/ullswater_pae.func.resolved.sdc]
set load_of {}
foreach {-> load port} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} [read $stream]] {
    dict set load_of $port $load
}
close $stream

set report [open $out/ullswater_pae.liberty_vs_port_timing.txt w]
puts $report "Port timing of ullswater_pae: each corner's Liberty against the port timing summary of that corner"
puts $report ""
puts $report "For every timed port bus, the summary's figure at the pin (setup or hold time at an input, latest or"
puts $report "earliest arrival at an output, against the clock edge at the clock pin) is set beside the worst value that"
puts $report "the Liberty gives over the bus's pins. Input checks are scalars in the Liberty. Output arcs are read at the"
puts $report "pin's own capacitance in the Liberty plus the load of the resolved constraints, which is the load that the"
puts $report "summary was timed with. The Liberty slack is the summary slack moved by the difference, so a Liberty slack"
puts $report "above the summary's means that the Liberty is optimistic against the flat timing. Known causes: the Liberty"
puts $report "is written without the SDC's derates (5% on cells and nets, and the SRAM derates) and without the input"
puts $report "driving cells, and its clock-to-output arcs hold the latest arrival only, so the earliest arrival that it"
puts $report "gives for hold is that of the latest path."
set missing 0
set worst {}
foreach corner $corners {
    set pins [read_pins $out/ullswater_pae_$corner.lib]
    set stream [open $out/ullswater_pae_$corner.port_timing.txt]
    set lines [split [read $stream] \n]
    close $stream
    set header [lsearch -regexp $lines {^port\s+direction}]
    if {$header < 0} {
        error "$out/ullswater_pae_$corner.port_timing.txt has no table"
    }

    puts $report ""
    puts $report $corner
    puts $report [format "  %-12s %-6s %-16s %9s %9s %10s %9s %9s" port check figure summary Liberty difference summary Liberty]
    puts $report [format "  %-12s %-6s %-16s %9s %9s %10s %9s %9s" "" "" "" ns ns ns slack slack]
    foreach line [lrange $lines $header+1 end] {
        if {[string trim $line] eq ""} continue
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] < 8} {
            error "ullswater_pae_$corner.port_timing.txt: not understood: $line"
        }
        lassign $fields bus direction bits clock setup hold pin_max pin_min
        set names [lsort [lsearch -all -inline -regexp [dict keys $pins] "^[string map {[ \\[ ] \\]} $bus](\\\[\\d+\\\])?\$"]]
        if {[llength $names] != $bits} {
            error "$corner: the Liberty has [llength $names] pins for $bus, the summary $bits"
        }
        if {$direction eq "input"} {
            set checks [list setup $setup $pin_max {setup_rising setup_falling} max \
                             hold $hold $pin_min {hold_rising hold_falling} max]
            set tables {rise_constraint fall_constraint}
        } else {
            set checks [list setup $setup $pin_max {rising_edge falling_edge} max \
                             hold $hold $pin_min {rising_edge falling_edge} min]
            set tables {cell_rise cell_fall}
        }
        foreach {check slack figure types side} $checks {
            set values [arc_values $pins $names $types $tables $load_of]
            set what [expr {$direction eq "input" ? "$check time" : ($check eq "setup" ? "latest arrival" : "earliest arrival")}]
            if {$slack eq "none" || $figure eq "-"} {
                set reason [expr {$slack eq "none" ? "not timed in the summary" : "bounded by set_max_delay alone"}]
                if {[llength $values]} {
                    append reason ", the Liberty has [llength $values] arc values"
                }
                puts $report [format "  %-12s %-6s %s" $bus $check "not compared: $reason"]
                continue
            }
            if {![llength $values]} {
                puts $report [format "  %-12s %-6s %s" $bus $check "MISSING: timed in the summary, but the Liberty has no arc"]
                incr missing
                continue
            }
            set value [tcl::mathfunc::$side {*}$values]
            set difference [expr {$value - $figure}]
            set change [expr {$direction eq "input" || $check eq "setup" ? -$difference : $difference}]
            set model_slack [expr {$slack + $change}]
            puts $report [format "  %-12s %-6s %-16s %9.3f %9.3f %+10.3f %9.3f %9.3f" $bus $check $what $figure $value $difference $slack $model_slack]
            if {![dict exists $worst $corner] || $change > [lindex [dict get $worst $corner] 0]} {
                dict set worst $corner [list $change $bus $check]
            }
        }
    }
}

puts $report ""
foreach corner $corners {
    if {[dict exists $worst $corner]} {
        lassign [dict get $worst $corner] change bus check
        puts $report [format "%s: the Liberty is at most %.3f ns more optimistic than the summary (%s %s)" $corner $change $bus $check]
    }
}
puts $report "$missing timed checks without an arc in the Liberty"
close $report
puts "liberty_vs_port_timing: [llength $corners] corners compared, $missing timed checks without an arc"
