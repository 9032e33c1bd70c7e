# Hand-off views of one corner and one mode, run from the project root by flow/handoff.mk

source scripts/checks_common.tcl
set corner $::env(PAE_HANDOFF_CORNER)
set mode $::env(PAE_HANDOFF_MODE)
set database $::env(PAE_HANDOFF_ODB)
set out $::env(PAE_HANDOFF_DIR)
set work $::env(PAE_HANDOFF_LOGS)
set main $::env(PAE_HANDOFF_MAIN)

# Libraries
# Several corners in one session give the fast model the slow corner's clock-to-output, so every session loads exactly one.
read_liberty $liberty_dir/sky130_fd_sc_hd__$corner.lib
foreach view [lsort [glob build/flow/views/*.lib]] {
    read_liberty $view
}
read_db $database
set block [ord::get_db_block]

# The views describe a routed block with its clock tree, and nothing else.
if {![is_routed $block]} {
    error "$database is not routed, so it has no parasitics to hand off"
}
if {[clock_tree_cells clk_core] <= 1} {
    error "$database has no clock tree on clk_core"
}
set ::clock_tree_built 1

# The SDC takes the SRAM derates of the corner that it is told, as sign-off tells it.
set ::SIGNOFF_ROLE [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]

# Parasitics
# The SPEF is read before the SDC, so that at_mean_arrival measures the tree with it, and again after,
# because loads that the SDC sets are otherwise timed against a SPEF that was read before them.
set spef $out/ullswater_pae_$corner.spef
read_spef $spef

# Shift mode: resolved constraints and the scan description
if {$mode eq "shift"} {
    read_sdc constraints/ullswater_pae.shift.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    set resolved $out/ullswater_pae.shift.resolved.sdc
    write_sdc -no_timestamp $resolved
    source flow/scripts/handoff_scan.tcl
    exit
}

# Functional constraints for the model
# The model would count the driving cell of every input, the clock ports' too, into its arcs, so set_driving_cell
# is only recorded while the SDC is read, and replayed once the model is written.
set driver_calls {}
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
    lappend ::driver_calls $args
}
read_sdc constraints/ullswater_pae.func.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $spef

# Timing model
# OpenSTA's writer leaves the semicolon off the cell's area attribute, which the Liberty syntax requires.
set model $out/ullswater_pae_$corner.lib
write_timing_model -library_name ullswater_pae_$corner -cell_name ullswater_pae $model
set stream [open $model]
set text [read $stream]
close $stream
set stream [open $model w]
puts -nonewline $stream [regsub -line {^(\s*area : [0-9.]+)\s*$} $text {\1;}]
close $stream

# Port timing summary
# Besides the slacks, each bus gets the figures that its Liberty arcs stand for, from its worst path. For an input
# these are the setup and hold times at the pin against the clock edge at the clock pin; for an output, the latest
# and earliest arrival at the pin after that edge. Both count from the pin itself, after the driving cell.
foreach call $driver_calls {
    set_driving_cell {*}$call
}
set stream [open $out/ullswater_pae_$corner.port_timing.txt w]
puts $stream "Port timing of ullswater_pae, functional mode, $corner"
puts $stream "database $database"
puts $stream "parasitics $spef"
puts $stream "clocks propagated through the built tree, with the 5% derates of the SDC"
puts $stream "SRAM arcs from the typical views, with the SDC's SRAM derates for this corner"
puts $stream "slacks in ns against the port budgets of the functional constraints, none where no path is timed"
puts $stream "pin max and pin min in ns: setup and hold at an input pin, latest and earliest arrival at an output pin,"
puts $stream "against the clock edge at the clock pin; - where the worst path is bounded by set_max_delay alone"
puts $stream ""
puts $stream [format "%-14s %-9s %4s %-8s %8s %8s %8s %8s  %s" port direction bits clock setup hold "pin max" "pin min" "inner end of worst setup path"]
set buses {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict lappend buses [regsub {\[\d+\]$} [get_full_name $port] {}] $port
}
foreach bus [lsort [dict keys $buses]] {
    set ports [dict get $buses $bus]
    set names [lmap port $ports {get_full_name $port}]
    set direction [get_property [lindex $ports 0] direction]
    set input [expr {$direction eq "input"}]
    set slacks {}
    set pin_figures {}
    set clock -
    set far_end ""
    foreach side {max min} {
        set path_end [lindex [find_timing_paths [expr {$input ? "-from" : "-to"}] $ports -path_delay $side -sort_by_slack] 0]
        if {$path_end eq ""} {
            lappend slacks none
            lappend pin_figures -
            continue
        }
        lappend slacks [format %.3f [get_property $path_end slack]]
        if {$side eq "max"} {
            set far_end [get_full_name [get_property $path_end [expr {$input ? "endpoint" : "startpoint"}]]]
            set capture [get_property $path_end endpoint_clock]
            if {$capture ne ""} {
                set clock [get_name $capture]
            }
        }
        if {[$path_end is_path_delay]} {
            lappend pin_figures -
            continue
        }
        set arrival [ns [$path_end data_arrival_time]]
        if {$input} {
            # As the model counts it: the data's delay from the pin against the capture clock's latency, plus the check.
            set pin_arrival ""
            foreach point [get_property $path_end points] {
                if {[get_full_name [get_property $point pin]] in $names} {
                    set pin_arrival [get_property $point arrival]
                }
            }
            set data [expr {$arrival - $pin_arrival}]
            set latency [ns [$path_end target_clk_delay]]
            set check [ns [$path_end margin]]
            set figure [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
        } else {
            set figure $arrival
        }
        lappend pin_figures [format %.3f $figure]
    }
    puts $stream [format "%-14s %-9s %4d %-8s %8s %8s %8s %8s  %s" $bus $direction [llength $ports] $clock {*}$slacks {*}$pin_figures $far_end]
}
close $stream

# Abstract, netlists and resolved constraints, in the slow corner's session only
if {!$main} {
    exit
}

# The port budgets are set against the measured tree by the SDC's own procedures; this copy holds the figures.
write_sdc -no_timestamp $out/ullswater_pae.func.resolved.sdc

write_abstract_lef -bloat_occupied_layers $out/ullswater_pae.lef

# Netlists
# Physical cells are those with no signal pin (fill, taps, decap) and the antenna diodes, whose one pin only
# loads a net. Tie cells drive logic and stay.
set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set physical {}
set stream [open $work/physical_masters.txt w]
foreach master_name [lsort [dict keys $counts]] {
    set master [[ord::get_db] findMaster $master_name]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr signals
        }
    }
    if {!$signals || [$master getType] eq "CORE_ANTENNACELL"} {
        lappend physical $master_name
        puts $stream "$master_name [$master getType] [dict get $counts $master_name]"
    }
}
close $stream
write_verilog $out/ullswater_pae.physical.v
write_verilog -remove_cells $physical $out/ullswater_pae.v
puts "netlist without [llength $physical] physical masters: [join $physical {, }]"
