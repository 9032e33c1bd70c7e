# The hold round's placement check after its antenna rounds, on a routed database (PAE_ECO_INPUT) with the
# flow's padding: once with the database's own violations as the baseline, where nothing is new and the check
# must pass, and once on a bad input, an empty baseline with no new diode, where it must fail.
# Run by 'make eco-hold-selftest'. The procedures are taken from flow/scripts/eco_hold.tcl as written there.
set script [file join [file dirname [info script]] eco_hold.tcl]
set stream [open $script]
set text [read $stream]
close $stream
foreach pattern {{package require json\nproc placement_violations .*?\n\}\n} {proc check_placement_antennas .*?\n\}\n}} {
    set found [regexp -inline $pattern $text]
    if {![llength $found]} {
        error "eco_hold_placement_selftest: $script has no match for $pattern"
    }
    eval [lindex $found 0]
}

read_db $::env(PAE_ECO_INPUT)
set work $::env(PAE_ECO_WORK)
file mkdir $work
source [file join [file dirname [info script]] cell_padding.tcl]
set block [ord::get_db_block]
set changed {}
set diodes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes $inst
    }
}

set baseline [placement_violations $work/baseline.json]
set failed 0
if {[catch {check_placement_antennas $work/good.json $baseline $diodes 2.0} message]} {
    puts "FAIL  the database against its own violations: $message"
    incr failed
} else {
    puts "pass  the database against its own violations ([lindex $baseline 0]), [llength $diodes] diodes: [lindex $message 1] new"
}
if {[catch {check_placement_antennas $work/bad.json [list 0 {} {}] {} 2.0} message]} {
    if {[string match "padding failure at * with no new diode within 2.0 um*" $message]} {
        puts "pass  bad input, an empty baseline and no diode: $message"
    } else {
        puts "FAIL  bad input, an empty baseline and no diode, failed with another message: $message"
        incr failed
    }
} else {
    puts "FAIL  bad input, an empty baseline and no diode: the check passed"
    incr failed
}
puts "eco_hold_placement_selftest: [expr {2 - $failed}] passed, $failed failed"
if {$failed} {
    exit 1
}
