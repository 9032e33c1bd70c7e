# Port timing summary by interface, functional mode, at the slow and fast corners

source scripts/checks_common.tcl
set name port_timing
set sessions {ss_100C_1v60 ff_n40C_1v95}

# Interfaces: direction of the search, ports, and whether the SDC keeps a hold check
set groups {
    "descriptor inputs"            {from {desc_valid desc_data[*]} 1}
    "ready and completion outputs" {to {desc_ready cpl_credit[*] cpl_fail[*]} 1}
    "vector outputs"               {to {vec_valid vec_state[*] vec_tset[*]} 1}
    "capture lane 0 inputs"        {from {cap0_data[*]} 1}
    "capture lane 1 inputs"        {from {cap1_data[*]} 1}
    "capture lane 2 inputs"        {from {cap2_data[*]} 1}
    "capture lane 3 inputs"        {from {cap3_data[*]} 1}
    "test inputs"                  {from {test_mode scan_en scan_in[*]} 1}
    "scan outputs"                 {to {scan_out[*]} 1}
    "resets"                       {from {rst_core_n rst_cap0_n rst_cap1_n rst_cap2_n rst_cap3_n} 0}
}

# One corner in its own session
if {[info exists ::env(PAE_CHECK_SESSION)]} {
    set corner $::env(PAE_CHECK_SESSION)
    set rows [open $::env(PAE_CHECK_ROWS) w]
    lassign [load_timing $corner func] tree notes
    foreach note $notes {
        emit $rows note $note
    }

    dict for {group entry} $groups {
        lassign $entry direction patterns
        set ports [get_ports $patterns]
        set figures [list [llength $ports]]
        foreach side {max min} {
            set path_end [lindex [find_timing_paths -$direction $ports -path_delay $side -sort_by_slack] 0]
            if {$path_end eq ""} {
                lappend figures none none
            } else {
                lappend figures [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]
            }
        }
        emit $rows row $group {*}$figures
    }
    puts $rows done
    close $rows
    exit 0
}

# Sessions
puts "Port timing, functional mode: worst slack by interface, in ns"
set results [run_sessions $name [info script] $sessions]
set slacks {}
foreach session $sessions {
    lassign [dict get $results $session] finished lines reason
    puts ""
    foreach line $lines {
        if {[lindex $line 0] eq "note"} {
            puts "  [lindex $line 1]"
        } elseif {[lindex $line 0] eq "row"} {
            dict set slacks $session [lindex $line 1] [lrange $line 2 end]
        }
    }
    if {!$finished} {
        judge 0 "session $session" "openroad did not finish: $reason"
    }
}

puts ""
puts [format "      %-40s %5s %9s %9s %9s %9s" interface ports "setup ss" "hold ss" "setup ff" "hold ff"]
set worst_paths {}
dict for {group entry} $groups {
    lassign $entry direction patterns hold_checked
    set cells {}
    set ok 1
    set count 0
    foreach session $sessions {
        if {![dict exists $slacks $session $group]} {
            lappend cells - -
            set ok 0
            continue
        }
        lassign [dict get $slacks $session $group] count setup setup_end hold hold_end
        foreach side {setup hold} slack [list $setup $hold] endpoint [list $setup_end $hold_end] {
            if {$slack eq "none"} {
                lappend cells none
                # Resets are bounded by set_max_delay with hold dropped, so they alone have no hold path.
                if {$side eq "setup" || $hold_checked} {
                    set ok 0
                }
            } else {
                lappend cells [format %.3f $slack]
                if {$slack < 0} {
                    set ok 0
                    lappend worst_paths "$group, $side at $session: $endpoint"
                }
            }
        }
    }
    judge $ok $group [format "%5s %9s %9s %9s %9s" $count {*}$cells]
}
foreach path $worst_paths {
    puts "  below zero: $path"
}
puts ""
puts "Hold of the resets is dropped by the SDC. A group with no path where one is expected fails."
finish $name
