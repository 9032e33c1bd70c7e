# Floorplan around the central band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_left + $core_right) / 2}]
set core_width [expr {$core_right - $core_left}]

# SRAMs by master and name
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {[regexp {g_lane\\?\[([0-3])\\?\]\.u_queue} $name -> lane]} {
        set sram(lane$lane) $inst
    } elseif {[string match *u_tset.u_sram_low* $name]} {
        set sram(tset_low) $inst
    } elseif {[string match *u_tset.u_sram_high* $name]} {
        set sram(tset_high) $inst
    } else {
        utl::error FLW 801 "Unexpected macro $name"
    }
    set size([$master getName]) [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
foreach key {lane0 lane1 lane2 lane3 tset_low tset_high} {
    if {![info exists sram($key)]} {
        utl::error FLW 802 "No SRAM found for $key"
    }
}
lassign $size(sky130_sram_2kbyte_1rw1r_32x512_8) lane_width lane_height
lassign $size(sky130_sram_1kbyte_1rw1r_32x256_8) tset_width tset_height

# Rows
# Top edges sit 0.8 um above a multiple of 6.9 um, where the SRAM pins meet the routing grid cleanly.
proc grid_top {y} {
    return [expr {floor(($y - 0.8) / 6.9) * 6.9 + 0.8}]
}
set edge_space 30.0
set band_height $::env(PAE_BAND_HEIGHT)
set north_top [grid_top [expr {$core_top - $edge_space}]]
set band_top [expr {$north_top - $lane_height}]
# The shorter timing-set SRAM takes the grid point nearest to a bottom edge on the band.
set tset_north_top [grid_top [expr {$band_top + $tset_height + 3.45}]]
set south_top [grid_top [expr {$band_top - $band_height}]]
set band_bottom $south_top
set south_bottom [expr {$south_top - $lane_height}]
set strip_height [expr {$south_bottom - $core_bottom}]
if {$strip_height < $edge_space} {
    utl::error FLW 803 "Capture strip is only $strip_height um tall"
}

set site_width 0.46
set west_x [expr {ceil(($core_left + $edge_space) / $site_width) * $site_width}]
set east_x [expr {floor(($core_right - $edge_space - $lane_width) / $site_width) * $site_width}]
set tset_x [expr {round(($core_middle - $tset_width / 2) / $site_width) * $site_width}]
set gap [expr {min($tset_x - $west_x - $lane_width, $east_x - $tset_x - $tset_width)}]
if {$gap < 60} {
    utl::error FLW 804 "SRAMs in a row are only $gap um apart"
}

# Port 0 data pins lie on the R0 bottom edge and its control pins on the R0 left edge.
# Orientations turn the data pins toward the band and the control pins toward the gap in the middle of each row.
proc place_sram {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}
place_sram $sram(lane0) $west_x $band_top MY
place_sram $sram(tset_low) $tset_x [expr {$tset_north_top - $tset_height}] R0
place_sram $sram(lane1) $east_x $band_top R0
place_sram $sram(lane2) $west_x $south_bottom R180
place_sram $sram(tset_high) $tset_x [expr {$south_top - $tset_height}] MX
place_sram $sram(lane3) $east_x $south_bottom MX

# Halos
set halo $::env(PAE_MACRO_HALO)
set margin [expr {round($halo * $dbu)}]
foreach key [array names sram] {
    odb::dbBox_create $sram($key) $margin $margin $margin $margin
}

# Channel blockages
# Soft blockages keep the placer out of the edge channels and the mouths of the gaps between SRAMs, where routes from the band converge.
set mouth 40.0
set west_edge [expr {$west_x - $halo}]
set east_edge [expr {$east_x + $lane_width + $halo}]
create_blockage -soft -region [list $core_left [expr {$tset_north_top - $halo}] $core_right $core_top]
create_blockage -soft -region [list $core_left $band_top $west_edge $core_top]
create_blockage -soft -region [list $core_left $south_bottom $west_edge $band_bottom]
create_blockage -soft -region [list $east_edge $band_top $core_right $core_top]
create_blockage -soft -region [list $east_edge $south_bottom $core_right $band_bottom]
foreach {gap_left gap_right} [list [expr {$west_x + $lane_width + $halo}] [expr {$tset_x - $halo}] \
                                 [expr {$tset_x + $tset_width + $halo}] [expr {$east_x - $halo}]] {
    create_blockage -soft -region [list $gap_left $band_top $gap_right [expr {$band_top + $mouth}]]
    create_blockage -soft -region [list $gap_left [expr {$band_bottom - $mouth}] $gap_right $band_bottom]
    create_blockage -soft -region [list $gap_left $south_bottom $gap_right [expr {$south_bottom + $mouth}]]
}

# Pins
proc spread_pins {names edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
    set position $from
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $position]; set layer met3; set pin_size {1.0 0.3} }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set layer met3; set pin_size {1.0 0.3} }
            south { set location [list $position 0]; set layer met2; set pin_size {0.14 1.0} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $pin_size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}
proc bus {name width} {
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set pin_low [expr {$band_bottom + 20}]
set pin_high [expr {$band_top - 20}]
set west_pins [concat rst_core_n test_mode scan_en [bus scan_in 8] desc_valid [bus desc_data 64] \
    desc_ready [bus cpl_credit 4] [bus cpl_fail 4]]
spread_pins $west_pins west $pin_high $pin_low
set east_pins [concat [bus scan_out 8] vec_valid [bus vec_tset 8] [bus vec_state 128]]
spread_pins $east_pins east $pin_high $pin_low

# Each lane's pins sit together under its capture unit, lanes in order from west to east.
set lane_pitch 2.76
for {set lane 0} {$lane < 4} {incr lane} {
    set lane_pins [concat rst_cap${lane}_n [lrange [bus cap${lane}_data 16] 0 7] rclk$lane [lrange [bus cap${lane}_data 16] 8 15]]
    set lane_middle [expr {$core_left + ($lane + 0.5) * $core_width / 4}]
    set half [expr {([llength $lane_pins] - 1) * $lane_pitch / 2}]
    spread_pins $lane_pins south [expr {$lane_middle - $half}] [expr {$lane_middle + $half}]
}
spread_pins clk_core south $core_middle $core_middle

puts [format "Floorplan: band %.2f to %.2f um (%.2f um), capture strip %.2f um, SRAM gaps %.2f um" \
    $band_bottom $band_top [expr {$band_top - $band_bottom}] $strip_height $gap]
