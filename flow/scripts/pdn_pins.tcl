# Supply pins

# The block takes its supplies at the west and east ends of the met5 straps, where the neighbouring grid abuts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_length [expr {round(5.0 * $dbu)}]
foreach {net_name signal} {VDD POWER VSS GROUND} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType $signal
    $bterm setIoType INOUT
    set pins 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5" || [$box getDX] < [$box getDY]} continue
            if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
            foreach {left right} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                                       [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$box getTechLayer] $left [$box yMin] $right [$box yMax]
                $bpin setPlacementStatus FIRM
                incr pins
            }
        }
    }
    puts "Supply pins: $net_name has $pins met5 pins"
}
