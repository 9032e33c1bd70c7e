# Hand-off views of one corner, run from the project root by flow/handoff.mk

source scripts/checks_common.tcl
set corner $::env(PAE_HANDOFF_CORNER)
set database $::env(PAE_HANDOFF_ODB)
set out $::env(PAE_HANDOFF_DIR)
set work $out/sessions
file mkdir $work

# Libraries
# Several corners in one session give the fast model the slow corner's clock-to-output, so every session loads exactly one.
read_liberty $liberty_dir/sky130_fd_sc_hd__$corner.lib
foreach view [lsort [glob build/flow/views/*.lib]] {
    read_liberty $view
}
read_db $database
set block [ord::get_db_block]

set tree [expr {[clock_tree_cells clk_core] > 1}]
if {$tree} {
    set ::clock_tree_built 1
}

# Parasitics
# As in the checks, parasitics come before the SDC, so that at_mean_arrival measures the tree with them, and again after it.
# The platform's extraction rules hold one process corner, so the session that writes the abstract extracts once
# and the other corners read its SPEF.
set spef $out/ullswater_pae.spef
set routed [is_routed $block]
if {$routed && $::env(PAE_HANDOFF_ABSTRACT)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted by OpenRCX"
} elseif {$routed} {
    if {![file exists $spef]} {
        error "$spef is missing: the session that writes the abstract extracts it first"
    }
    read_spef $spef
    set parasitics "extracted by OpenRCX, read from $spef"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, because the database is not routed"
}

# Functional constraints for the model
# The model would count the driving cell of every input, the clock ports' too, into its arcs, so the SDC is
# read without set_driving_cell here, and those lines are applied after the model is written.
set stream [open constraints/ullswater_pae.func.sdc]
set model_lines {}
set driver_lines {}
foreach line [split [read -nonewline $stream] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        lappend driver_lines $line
    } else {
        lappend model_lines $line
    }
}
close $stream
foreach {name lines} [list model $model_lines drivers $driver_lines] {
    set stream [open $work/$corner.func_$name.sdc w]
    puts $stream [join $lines \n]
    close $stream
}
read_sdc $work/$corner.func_model.sdc
if {$tree} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
if {$routed} {
    read_spef $spef
} else {
    estimate_parasitics -placement
    if {$::env(PAE_HANDOFF_ABSTRACT)} {
        estimate_parasitics -placement -spef_file $spef
    }
}

# Timing model
write_timing_model -library_name ullswater_pae_$corner -cell_name ullswater_pae $out/ullswater_pae_$corner.lib

# Port timing summary
read_sdc $work/$corner.func_drivers.sdc
set stream [open $out/ullswater_pae_$corner.port_timing.txt w]
puts $stream "Port timing of ullswater_pae, functional mode, $corner"
puts $stream "database $database"
puts $stream "parasitics $parasitics"
puts $stream [expr {$tree ? "clocks propagated through the built tree" : "no clock tree: clocks are ideal"}]
puts $stream "SRAM timing from the typical views at every corner"
puts $stream "worst slack in ns against the port budgets of ullswater_pae.func.sdc, none where no path is timed"
puts $stream ""
puts $stream [format "%-14s %-9s %4s %8s %8s  %s" port direction bits setup hold "inner end of worst setup path"]
set buses {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict lappend buses [regsub {\[\d+\]$} [get_full_name $port] {}] $port
}
foreach bus [lsort [dict keys $buses]] {
    set ports [dict get $buses $bus]
    set direction [get_property [lindex $ports 0] direction]
    set search [expr {$direction eq "input" ? "-from" : "-to"}]
    set figures {}
    set far_end ""
    foreach side {max min} {
        set path_end [lindex [find_timing_paths $search $ports -path_delay $side -sort_by_slack] 0]
        if {$path_end eq ""} {
            lappend figures none
            continue
        }
        lappend figures [format %.3f [get_property $path_end slack]]
        if {$side eq "max"} {
            set pin [get_property $path_end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
            set far_end [get_full_name $pin]
        }
    }
    puts $stream [format "%-14s %-9s %4d %8s %8s  %s" $bus $direction [llength $ports] {*}$figures $far_end]
}
close $stream

# Abstract, netlist and resolved constraints, in one session only
if {$::env(PAE_HANDOFF_ABSTRACT)} {
    # The port budgets are set against the measured tree by the SDC's own procedures; this copy holds the figures.
    write_sdc -no_timestamp $out/ullswater_pae.func.resolved.sdc

    write_abstract_lef -bloat_occupied_layers $out/ullswater_pae.lef

    # Fill, taps, decaps and diodes have no logic function, so the netlist leaves them out.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                    incr signals
                }
            }
            if {!$signals || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/ullswater_pae.v
    puts "netlist without [llength $physical] physical-only masters"
}
