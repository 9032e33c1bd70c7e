# Netlist of the newest database, for the scan and four-state simulations

source scripts/checks_common.tcl
set database [newest_database]
read_db $database
set block [ord::get_db_block]
apply_edit
puts "database $database"

# Taps, fill and decap have no signal pins and no simulation model of use
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {master_name master} $masters {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical $master_name
    }
}
write_verilog -remove_cells $physical $::env(PAE_CHECK_NETLIST)
puts "netlist $::env(PAE_CHECK_NETLIST) without [join $physical {, }]"

# Chain listing against the database
# The database escapes brackets in names and the listing does not.
if {[info exists ::env(PAE_CHECK_LISTING)]} {
    set names {}
    foreach inst [$block getInsts] {
        dict set names [string map {\\ {}} [$inst getName]] 1
    }
    set listed 0
    set missing {}
    set stream [open $::env(PAE_CHECK_LISTING)]
    foreach line [split [read $stream] \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {[string match #* $line] || [llength $fields] < 4} continue
        incr listed
        if {![dict exists $names [lindex $fields 3]]} {
            lappend missing [lindex $fields 3]
        }
    }
    close $stream
    puts "listing $listed [llength $missing] [lrange $missing 0 2]"
}
