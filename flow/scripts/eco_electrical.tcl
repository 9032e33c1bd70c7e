# Slew and capacitance repair on the routed database, with extracted parasitics at both flow corners

# The flow repairs slew and capacitance on placement and global-route estimates, and its antenna repair adds
# diodes after that, up to a dozen on one long net. On run S5 sign-off found 210 pins over the 1.5 ns slew
# limit and 16 drivers over their capacitance limit at ss, most of them on nets loaded with those diodes. Here
# repair_design runs once more on extraction at each corner, with a margin for the diodes that the router's
# antenna rounds can still add.

source [file join [file dirname [info script]] eco_routing.tcl]

set input $::env(PAE_ECO_INPUT)
set output $::env(PAE_ECO_OUTPUT)
set work $::env(PAE_ECO_WORK)
set report_path $::env(PAE_ECO_REPORT)
set margin $::env(PAE_ECO_DRV_MARGIN)
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
file mkdir $work
set report [open $report_path w]

# Parasitics by corner
# Sign-off's SPEF for the corner when it is newer than the database, else OpenRCX with the kit's rules for
# that corner, each in a session of its own: in this one the router later stops on the wires that OpenRCX
# leaves behind (DRT-1010, non-orthogonal wire).
set spef_folder [expr {[info exists ::env(PAE_ECO_PARASITICS)] ? $::env(PAE_ECO_PARASITICS) : ""}]
set spef_files {}
foreach corner $::env(CORNERS) {
    set cell_library [lindex $::env([string toupper $corner]_LIB_FILES) 0]
    regsub {^.*__} [file rootname [file tail $cell_library]] {} corner_name
    set file $spef_folder/$corner_name.spef
    if {$spef_folder ne "" && [file exists $file] && [file mtime $file] > [file mtime $input]} {
        dict set spef_files $corner $file
        puts $report "parasitics $corner: sign-off SPEF $file"
        continue
    }
    set rules [dict get $::env(PAE_ECO_RCX_RULES) $corner]
    set file $work/$corner.spef
    set script $work/extract_$corner.tcl
    set stream [open $script w]
    puts $stream "read_db [list $input]"
    puts $stream "define_process_corner -ext_model_index 0 X"
    puts $stream "extract_parasitics -ext_model_file [list $rules]"
    puts $stream "write_spef [list $file]"
    close $stream
    file delete $file
    if {[catch {exec $openroad -exit -no_init -threads $threads $script >& $work/extract_$corner.log}] || ![file exists $file]} {
        error "extraction at $corner failed, see $work/extract_$corner.log"
    }
    dict set spef_files $corner $file
    puts $report "parasitics $corner: OpenRCX with $rules"
}

# Corners, database and constraints
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![design_is_routed]} {
    error "$input is not routed"
}
read_sdc $::env(PAE_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
dict for {corner file} $spef_files {
    read_spef -corner $corner $file
}
if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

proc drv_counts {label} {
    puts $::report [format "%-34s slew %5d  capacitance %4d" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

drv_counts "before, on extraction"
report_check_types -max_slew -max_capacitance -violators > $work/violators_before.rpt
flush $report

# Repair
# The router's view of the design is built when pin access is first computed, and a cell resized after that
# keeps the access points of its old master there. On the first trials of this round, with pin access computed
# before the repair, 603 shorts and spacing violations at resized cells stayed through every pass of the router.
eco_open_routing later
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin $margin -cap_margin $margin
drv_counts "after, new nets on estimates"

# Changed cells and their nets
set changed {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq $master} continue
    lappend changed $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $touched} {
            lappend touched $net
        }
    }
}
puts $report "cells added or resized: [llength $changed], nets to route again: [llength $touched]"

eco_legalise $block $changed
foreach inst $changed {
    lassign [$inst getLocation] x y
    set name [$inst getName]
    set was [expr {[dict exists $masters $name] ? "was [dict get $masters $name]" : "new"}]
    puts $report [format "placed: %s (%s, %s) at %.2f %.2f um" $name [[$inst getMaster] getName] $was \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Incremental routing
eco_pin_access
set violations [eco_route $block $touched $work $report $::env(LOG_DIR)/6_0_eco_electrical.log]
eco_finish $work $report $violations $output
