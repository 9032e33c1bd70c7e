# Taps

# Rows are cut at the SRAM halos, so every row that is left beside an SRAM gets its own taps.
set halo $::env(PAE_MACRO_HALO)
tapcell -distance $::env(PAE_TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo -halo_width_y $halo

# Utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "Utilization: %.1f%% of the core (%.0f um2 of cells, taps and macros)" \
    [expr {100 * $used / $core_area}] [expr {$used / $dbu / $dbu}]]
