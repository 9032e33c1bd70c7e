# Core size from the synthesized netlist

# The buffers that ABC added come out before sizing. Repair after placement buffers the nets again, and a
# setup repair on unplaced, unbuffered nets only loops on the reset fanout.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(PAE_MACRO_HALO)

# Cell and macro areas, with every register that scan will swap counted as its scan flop
set cell_area 0.0
set macro_area 0.0
set macro_footprint 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set macro_footprint [expr {$macro_footprint + ($width + 2 * $halo) * ($height + 2 * $halo)}]
        continue
    }
    if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> flop]
        && ![string match $::env(PAE_SYNC_PATTERN) [$inst getName]]} {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
        set width [expr {double([$master getWidth]) / $dbu}]
    }
    set cell_area [expr {$cell_area + $width * $height}]
}

# Tap share of the row area: one tap every two tap distances in each row, rows staggered
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {double([$tap getWidth]) / $dbu / (2.0 * $::env(PAE_TAP_DISTANCE))}]

# Utilization counts cells, taps and macros over the core, and taps fill the rows outside the macro footprints.
set utilization $::env(PAE_UTILIZATION)
set core_area [expr {($cell_area + $macro_area - $tap_share * $macro_footprint) / ($utilization - $tap_share)}]
set tap_area [expr {$tap_share * ($core_area - $macro_footprint)}]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {round(sqrt($core_area * $::env(PAE_ASPECT)) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]

set margin_x [expr {round($::env(PAE_DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(PAE_DIE_MARGIN) / $row_height) * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Core sizing: cells %.0f um2 (scan mapped), taps %.0f um2, macros %.0f um2 at %.2f" \
    $cell_area $tap_area $macro_area $utilization]
puts [format "Core sizing: core %.2f x %.2f um, die %s" $core_width $core_height $::env(DIE_AREA)]
