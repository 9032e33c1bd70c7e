# Scheduler cells: its registers and their fan-in cones back to other registers, ports and macros

set block [ord::get_db_block]
set visited [dict create]
set queue {}
foreach inst [$block getInsts] {
    if {[string match u_scheduler.* [$inst getName]]} {
        dict set visited [$inst getName] 1
        lappend queue $inst
    }
}
set registers [llength $queue]
while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lreplace $queue end end]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            set master [$source getMaster]
            if {[$master isBlock] || [$master isSequential] || [dict exists $visited [$source getName]]} continue
            dict set visited [$source getName] 1
            lappend queue $source
        }
    }
}
set scheduler_cells {}
foreach name [dict keys $visited] {
    lappend scheduler_cells [$block findInst $name]
}
utl::info FLW 830 "Scheduler cells: $registers registers, [expr {[llength $scheduler_cells] - $registers}] cells in their fan-in"
