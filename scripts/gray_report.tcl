# Gray pointer buses of the lane crossings, at the slow and fast corners

source scripts/checks_common.tcl
set name gray_report
set sessions {ss_100C_1v60 ff_n40C_1v95}

# One corner in its own session
if {[info exists ::env(PAE_CHECK_SESSION)]} {
    set corner $::env(PAE_CHECK_SESSION)
    set rows [open $::env(PAE_CHECK_ROWS) w]
    lassign [load_timing $corner func] tree notes
    foreach note $notes {
        emit $rows note $note
    }

    # First synchronizer flop of every pointer bit, launch clock pin to D
    # The SDC bounds the crossing with -ignore_clock_latency, so the data arrival counts from the launching
    # clock pin. The figure with latency adds the launch latency and takes off the capture latency.
    foreach cell [get_cells {g_lane[*].u_capture.u_*_sync.first*}] {
        set instance [get_full_name $cell]
        if {![regexp {^g_lane\[(\d+)\]\.u_capture\.u_(write|read)_sync\.first\[(\d+)\]} $instance -> lane side bit]} continue
        set data_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        set path_end [find_timing_paths -to $data_pin -path_delay max]
        if {$path_end eq "" || [get_property $path_end startpoint_clock] eq ""} {
            emit $rows row $lane $side $bit none none none 0 0 0 0 0
            continue
        }
        set launch_clock [get_property [get_property $path_end startpoint_clock] name]
        set capture_clock [get_property [get_property $path_end endpoint_clock] name]
        set start [get_full_name [get_property $path_end startpoint]]
        set delay [ns [$path_end data_arrival_time]]
        set capture_latency [ns [$path_end target_clk_delay]]
        set launch_latency [ns [$path_end source_clk_latency]]
        set latency_delay [expr {[ns [[$path_end path] arrival]] - $capture_latency}]
        emit $rows row $lane $side $bit $launch_clock $capture_clock $start [$path_end is_path_delay] \
            $delay $latency_delay $launch_latency $capture_latency
    }
    puts $rows done
    close $rows
    exit 0
}

# Sessions
set delay_limit 10.0
set spread_limit 2.0
puts "Gray pointer buses, functional mode: delay under $delay_limit ns and bit-arrival spread under $spread_limit ns"
set results [run_sessions $name [info script] $sessions]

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

    # Bits by bus
    set buses {}
    foreach line $lines {
        if {[lindex $line 0] ne "row"} continue
        lassign $line - lane side bit launch capture start exception delay latency_delay launch_latency capture_latency
        dict lappend buses "$lane $side" [list $bit $launch $capture $start $exception $delay $latency_delay]
    }
    if {![dict size $buses]} {
        judge 0 "buses at $session" "no synchronizer flop g_lane\[N\].u_capture.u_write_sync.first or u_read_sync.first found"
        continue
    }

    puts [format "      %-40s %-18s %8s %8s %8s %8s" bus clocks delay spread "delay*" "spread*"]
    foreach lane {0 1 2 3} {
        foreach side {write read} {
            set label "lane $lane $side pointer"
            if {$side eq "write"} {
                set expected "rclk$lane clk_core"
            } else {
                set expected "clk_core rclk$lane"
            }
            if {![dict exists $buses "$lane $side"]} {
                judge 0 "$label, $session" "not found"
                continue
            }
            set bits [dict get $buses "$lane $side"]
            set problems {}
            if {[llength $bits] != 5} {
                lappend problems "[llength $bits] bits, not 5"
            }
            set delays {}
            set latency_delays {}
            foreach entry $bits {
                lassign $entry bit launch capture start exception delay latency_delay
                if {"$launch $capture" ne $expected || !$exception} {
                    lappend problems "bit $bit from $start is not bounded from [lindex $expected 0] to [lindex $expected 1]"
                }
                lappend delays $delay
                lappend latency_delays $latency_delay
            }
            set worst [tcl::mathfunc::max {*}$delays]
            set spread [expr {$worst - [tcl::mathfunc::min {*}$delays]}]
            set worst_latency [tcl::mathfunc::max {*}$latency_delays]
            set spread_latency [expr {$worst_latency - [tcl::mathfunc::min {*}$latency_delays]}]
            set figures [format "%-18s %8.3f %8.3f %8.3f %8.3f" [join $expected " to "] $worst $spread $worst_latency $spread_latency]
            foreach value [list $worst $worst_latency] {
                if {$value >= $delay_limit} {
                    lappend problems "delay over $delay_limit ns"
                }
            }
            foreach value [list $spread $spread_latency] {
                if {$value >= $spread_limit} {
                    lappend problems "spread over $spread_limit ns"
                }
            }
            judge [expr {![llength $problems]}] "$label, $session" "$figures [join [lsort -unique $problems] {; }]"
        }
    }
}
puts ""
puts "Delays in ns from the launching clock pin to the first synchronizer flop's D, worst bit. Spread is the"
puts "worst bit less the best. Starred figures add the launch clock latency and take off the capture latency."
finish $name
