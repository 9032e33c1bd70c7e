# Resolved constraints of one mode in a fresh session on the hand-off netlist and slow-corner SPEF, as an integrator reads them

set out $::env(PAE_SDC_CHECK_DIR)
set mode $::env(PAE_SDC_CHECK_MODE)
set reports $::env(PAE_SDC_CHECK_REPORTS)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set corner ss_100C_1v60

# Views
# The netlist with physical cells is read, because the SPEF also holds the antenna diodes' nets.
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
foreach view [lsort [glob build/flow/views/*.lef]] {
    read_lef $view
}
read_liberty $kit/lib/sky130_fd_sc_hd__$corner.lib
foreach view [lsort [glob build/flow/views/*.lib]] {
    read_liberty $view
}
read_verilog $out/ullswater_pae.physical.v
link_design ullswater_pae
read_spef $out/ullswater_pae_$corner.spef

# Derates above 2.0 draw a warning from OpenSTA on every read. The SRAM views are typical only, and their slow-corner
# derate comes from the kit's corner delays, so it may pass 2.0. The warning is let through for SRAM views alone.
set stream [open $out/ullswater_pae.$mode.resolved.sdc]
set large {}
foreach line [split [read $stream] \n] {
    if {[regexp {^set_timing_derate .*-(?:early|late) (\S+)(.*)$} $line -> factor target] && $factor > 2.0} {
        if {![regexp {^ \[get_lib_cells \{[^/\}]+/sky130_sram_[^\}]+\}\]$} $target]} {
            puts "FAIL  derate $factor on$target: above 2.0 and not on an SRAM view"
        }
        lappend large "$factor on [lindex [split [string trim $target {[]\{\} }] /] end]"
    }
}
close $stream
if {[llength $large]} {
    puts "accepted derates [llength $large]: above 2.0 on the typical-only SRAM views ([join $large {, }])"
}

# Constraints
# A deliberate bad input from tests/cases is read after the resolved file.
puts "=== read_sdc"
read_sdc $out/ullswater_pae.$mode.resolved.sdc
if {[info exists ::env(PAE_SDC_CHECK_EXTRA)] && $::env(PAE_SDC_CHECK_EXTRA) ne ""} {
    puts "deliberate bad input: $::env(PAE_SDC_CHECK_EXTRA)"
    read_sdc $::env(PAE_SDC_CHECK_EXTRA)
}
read_spef $out/ullswater_pae_$corner.spef

# Setup checks
# check_setup reports each kind of problem as a heading line and then the objects, indented. The only heading let
# through is unclocked clock pins that a tie cell holds at a constant, such as the SRAMs' unused second port.
puts "=== check_setup"
check_setup -verbose > $reports.check_setup.txt
set stream [open $reports.check_setup.txt]
set sections {}
set heading ""
foreach line [split [read $stream] \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^\s} $line]} {
        if {$heading eq ""} {
            puts "FAIL  check_setup line without a heading: $line"
            continue
        }
        dict lappend sections $heading [string trim $line]
    } else {
        set heading $line
        dict set sections $heading {}
    }
}
close $stream
dict for {heading objects} $sections {
    if {[regexp {unclocked register/latch pins} $heading]} {
        set untied {}
        foreach name $objects {
            set tied 0
            foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
                if {[string match *__conb_* [get_property [get_cells -of_objects $driver] ref_name]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                lappend untied $name
            }
        }
        if {[llength $untied]} {
            puts "FAIL  check_setup: $heading [llength $untied] not tied to a constant, such as [join [lrange $untied 0 4] {, }]"
        } else {
            puts "accepted  check_setup: [llength $objects] unclocked clock pins, each tied to a constant by a tie cell: [join $objects {, }]"
        }
    } else {
        puts "FAIL  check_setup: $heading Such as [join [lrange $objects 0 4] {, }]"
    }
}
if {![dict size $sections]} {
    puts "check_setup: nothing reported"
}

# Timing as read
puts "=== report_checks"
report_checks -path_delay min_max -group_path_count 1 -format end > $reports.report_checks.txt
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "worst slack at %s: setup %.3f ns, hold %.3f ns" $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
puts "sdc_check done"
