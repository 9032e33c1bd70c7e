# Late port registers moved to an earlier clock leaf, judged on extracted wires

# post_cts.tcl moves port registers that arrive after the window, but on placement estimates. After routing
# the completion fail flags, on leaves inside the scheduler's block, came out past 3.4 ns (run S10), so this
# round measures the port registers again on an OpenRCX extraction at the slow corner and moves any that lie
# above PAE_ECO_PORT_HIGH to the nearest leaf within 400 um that is early enough.

source [file join [file dirname [info script]] eco_routing.tcl]

set input $::env(PAE_ECO_INPUT)
set output $::env(PAE_ECO_OUTPUT)
set work $::env(PAE_ECO_WORK)
set report_path $::env(PAE_ECO_REPORT)
set high $::env(PAE_ECO_PORT_HIGH)
set low $::env(PAE_ECO_PORT_LOW)
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
file mkdir $work
set report [open $report_path w]

# Extraction at the slow corner, in a session of its own
set spef $work/slow.spef
set script $work/extract_slow.tcl
set stream [open $script w]
puts $stream "read_db [list $input]"
puts $stream "define_process_corner -ext_model_index 0 X"
puts $stream "extract_parasitics -ext_model_file [list [dict get $::env(PAE_ECO_RCX_RULES) slow]]"
puts $stream "write_spef [list $spef]"
close $stream
file delete $spef
if {[catch {exec $openroad -exit -no_init -threads $threads $script >& $work/extract_slow.log}] || ![file exists $spef]} {
    error "extraction failed, see $work/extract_slow.log"
}

define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![design_is_routed]} {
    error "$input is not routed"
}
read_spef -corner slow $spef

# Clock as the port budgets take it: clk_core propagated, with the functional mode's derates
create_clock -name clk_core -period 12.0 [get_ports clk_core]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Latency of a clock pin, midway between its early and late arrival
proc pin_latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ slow \S+ clk_core \^ \(clock prop\)} [$path tag]]} {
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

# Port registers and leaves
set port_pins [get_pins -of_objects [concat \
    [get_fanout -from [get_ports {desc_valid desc_data[*]}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {desc_ready cpl_credit[*] cpl_fail[*] vec_valid vec_state[*] vec_tset[*]}] -startpoints_only -only_cells]] \
    -filter "is_clock"]
sta::worst_slack_cmd max
set leaf_latencies {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        dict set leaf_latencies $inst [pin_latency [get_pins [$inst getName]/X]]
    }
}
set values {}
set late {}
foreach pin $port_pins {
    set latency [pin_latency $pin]
    if {$latency eq ""} continue
    lappend values $latency
    if {$latency > $high} {
        lappend late [list $pin $latency]
    }
}
puts $report [format "port registers on extraction: %d, %.3f to %.3f ns; %d above %.3f ns" [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $late] $high]

# Moves
# With no late port register the round writes the database unchanged.
if {![llength $late]} {
    close $report
    write_db $output
} else {
    eco_open_routing
    set touched {}
    foreach entry $late {
        lassign $entry pin latency
        set iterm [sta::sta_to_db_pin $pin]
        set flop [$iterm getInst]
        set flop_box [$flop getBBox]
        set ranked {}
        dict for {leaf leaf_latency} $leaf_latencies {
            if {$leaf_latency eq "" || $leaf_latency < $low || $leaf_latency > $high - 0.2} continue
            set box [$leaf getBBox]
            set distance [expr {abs([$box xMin] - [$flop_box xMin]) + abs([$box yMin] - [$flop_box yMin])}]
            if {$distance <= 400 * $dbu} {
                lappend ranked [list $distance $leaf $leaf_latency]
            }
        }
        if {![llength $ranked]} {
            puts $report [format "%s at %.3f ns: no leaf early enough within 400 um" [$flop getName] $latency]
            continue
        }
        lassign [lindex [lsort -integer -index 0 $ranked] 0] distance leaf leaf_latency
        set old_net [$iterm getNet]
        set new_net [[$leaf findITerm X] getNet]
        $iterm disconnect
        $iterm connect $new_net
        foreach net [list $old_net $new_net] {
            if {$net ni $touched} {
                lappend touched $net
            }
        }
        puts $report [format "%s moved from %.3f ns to the leaf %s at %.3f ns, %.0f um away" [$flop getName] $latency \
            [$leaf getName] $leaf_latency [expr {$distance / double($dbu)}]]
    }
    set violations [eco_route $block $touched $work $report $::env(LOG_DIR)/6_0_eco_ports.log]
    eco_finish $work $report $violations $output
}
