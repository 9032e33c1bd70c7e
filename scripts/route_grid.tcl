# Outline, macros and the global router's gcell capacity and usage, for the routing pictures
read_db $::env(PAE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out [open $::env(PAE_GRID) w]

proc emit_box {out kind box} {
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out "dbu [$block getDefUnits]"
emit_box $out die [$block getDieArea]
emit_box $out core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        emit_box $out macro [$inst getBBox]
    }
}

# Gcell grid
# The router stores it only after global routing, so a placed database has none.
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
    close $out
    puts stderr "route_grid: $::env(PAE_ODB) holds no gcell grid (not globally routed)"
    exit 1
}
set columns [$grid getGridX]
set rows [$grid getGridY]
puts $out "columns $columns"
puts $out "rows $rows"

# Capacity and usage per routing layer, one line per gcell row
# The stored usage includes the tracks taken by blockages and pins, as in the GUI's congestion map.
for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set name [$layer getName]
    puts $out "layer $name [$layer getDirection]"
    for {set y 0} {$y < [llength $rows]} {incr y} {
        set capacity {}
        set usage {}
        for {set x 0} {$x < [llength $columns]} {incr x} {
            lappend capacity [expr {int([$grid getCapacity $layer $x $y])}]
            lappend usage [expr {int([$grid getUsage $layer $x $y])}]
        }
        puts $out "capacity $name $y $capacity"
        puts $out "usage $name $y $usage"
    }
}
close $out
