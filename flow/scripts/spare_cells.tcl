# Spare cells for metal-only changes, placed beside the ingress, the expanders and the merger

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {[$block findNet spare_ingress_0_low] ne "NULL"} {
    utl::error FLW 820 "Spare cells are already in the database"
}

# Group contents, one tie cell added to each
set group_cells {
    inv_2 2
    buf_4 2
    nand2_2 2
    nor2_2 2
    a21oi_2 1
    o21ai_2 1
    mux2_2 1
    xor2_2 1
    dlygate4sd3_1 1
    dfrtp_1 1
    dfxtp_1 1
}
set groups_per_site 3
set group_pitch 60.0

# Register positions by unit
set sites {ingress expander0 expander1 expander2 expander3 merger}
foreach unit [concat $sites scheduler] {
    set unit_registers($unit) {}
}
foreach inst [$block getInsts] {
    if {![regexp {__s?e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_lane\[([0-3])\]\.u_expander\.} $name -> lane]} {
        set unit expander$lane
    } elseif {![regexp {^u_(ingress|merger|scheduler)\.} $name -> unit]} {
        continue
    }
    set box [$inst getBBox]
    lappend unit_registers($unit) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
foreach unit [array names unit_registers] {
    if {[llength $unit_registers($unit)] < 10} {
        utl::error FLW 821 "Only [llength $unit_registers($unit)] registers found for $unit"
    }
}

# Centre of a unit's main cluster
# Some registers of a unit sit far from the rest (an expander's vector register beside the merger), so the
# centroid of all of them can fall in the scheduler. We take the 100 um square with most registers and
# average the registers in it and its eight neighbours.
proc densest_spot {points} {
    set bin 100.0
    set counts {}
    foreach point $points {
        lassign $point x y
        dict incr counts "[expr {int($x / $bin)}] [expr {int($y / $bin)}]"
    }
    set most 0
    dict for {key count} $counts {
        if {$count > $most} {
            set most $count
            set best $key
        }
    }
    lassign $best column row
    set sum_x 0.0
    set sum_y 0.0
    set members 0
    foreach point $points {
        lassign $point x y
        if {abs(int($x / $bin) - $column) <= 1 && abs(int($y / $bin) - $row) <= 1} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr members
        }
    }
    return [list [expr {$sum_x / $members}] [expr {$sum_y / $members}] $members]
}

proc quantile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

# Scheduler keep-out
# The box holds 90% of the scheduler's registers each way, widened by 20 um. Its routing is the most crowded
# in the block, so spare cells stay out of it.
set keep_margin 20.0
set scheduler_x [lmap point $unit_registers(scheduler) {lindex $point 0}]
set scheduler_y [lmap point $unit_registers(scheduler) {lindex $point 1}]
set keep_left [expr {[quantile $scheduler_x 0.05] - $keep_margin}]
set keep_right [expr {[quantile $scheduler_x 0.95] + $keep_margin}]
set keep_bottom [expr {[quantile $scheduler_y 0.05] - $keep_margin}]
set keep_top [expr {[quantile $scheduler_y 0.95] + $keep_margin}]

# Logic band between the SRAM rows and their halos
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_bottom + $core_top) / 2}]
set band_bottom $core_bottom
set band_top $core_top
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set below [expr {$halo eq "NULL" ? 0 : [$halo yMin]}]
    set above [expr {$halo eq "NULL" ? 0 : [$halo yMax]}]
    if {([$box yMin] + [$box yMax]) / 2.0 / $dbu > $core_middle} {
        set band_top [expr {min($band_top, ([$box yMin] - $below) / double($dbu))}]
    } else {
        set band_bottom [expr {max($band_bottom, ([$box yMax] + $above) / double($dbu))}]
    }
}

# Masters and group footprint, with a free site after each cell
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
set row_origin [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set total_width [expr {[$tie_master getWidth] / double($dbu) + $site_width}]
set group_count 1
foreach {cell count} $group_cells {
    set spare_master($cell) [$db findMaster sky130_fd_sc_hd__$cell]
    if {$spare_master($cell) eq "NULL"} {
        utl::error FLW 822 "No master sky130_fd_sc_hd__$cell"
    }
    set total_width [expr {$total_width + $count * ([$spare_master($cell) getWidth] / double($dbu) + $site_width)}]
    incr group_count $count
}
set group_rows 4
set row_width [expr {ceil($total_width / $group_rows / $site_width + 4) * $site_width}]
set half_width [expr {$row_width / 2}]
set half_height [expr {$group_rows * $row_height / 2}]

# Group centres
# A site's groups stand in a column at its main cluster. A cluster within the keep-out's width gets its groups
# in a row along the nearer long edge of the keep-out, or, where the band leaves no room there, in a column
# beside the nearer short edge.
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set band_low [expr {$band_bottom + $half_height + $row_height}]
set band_high [expr {$band_top - $half_height - $row_height}]
set keep_middle [expr {($keep_bottom + $keep_top) / 2}]
set spread [expr {($groups_per_site - 1) * $group_pitch}]
set placements {}
foreach site $sites {
    lassign [densest_spot $unit_registers($site)] x y members
    set site_spot($site) [list $x $y $members [llength $unit_registers($site)]]
    set layout column
    if {$x > $keep_left - $half_width && $x < $keep_right + $half_width} {
        if {$y > $keep_middle && $keep_top + $half_height <= $band_high} {
            set layout row
            set y [expr {min(max($y, $keep_top + $half_height), $band_high)}]
        } elseif {$y <= $keep_middle && $keep_bottom - $half_height >= $band_low} {
            set layout row
            set y [expr {max(min($y, $keep_bottom - $half_height), $band_low)}]
        } elseif {$x - $keep_left < $keep_right - $x} {
            set x [expr {$keep_left - $half_width}]
        } else {
            set x [expr {$keep_right + $half_width}]
        }
    }
    set site_layout($site) $layout

    if {$layout eq "row"} {
        set first [expr {min(max($x - $spread / 2, $core_left + $half_width), $core_right - $half_width - $spread)}]
    } else {
        set x [expr {min(max($x, $core_left + $half_width), $core_right - $half_width)}]
        set first [expr {min(max($y - $spread / 2, $band_low), $band_high - $spread)}]
    }
    for {set index 0} {$index < $groups_per_site} {incr index} {
        set offset [expr {$first + $index * $group_pitch}]
        if {$layout eq "row"} {
            lappend placements [list spare_${site}_$index $offset $y]
        } else {
            lappend placements [list spare_${site}_$index $x $offset]
        }
    }
}

# Groups
# Every input, the flops' resets included, is tied low. Each flop takes clk_core, so the tree builder balances it
# with the other sinks and a change that uses it needs no new clock wire. Gates and tie cells are dont_touch,
# flops are not, because the tree builder reconnects each clock pin and stops on a dont_touch instance.
set clock_net [[$block findBTerm clk_core] getNet]
set listing [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $listing "# Spare cell groups: centre in um as placed before legalization, then the cells"
set mix [lmap {cell count} $group_cells {string cat $cell "*" $count}]
set created {}
set flops 0
set area 0.0
foreach placement $placements {
    lassign $placement group centre_x centre_y
    set left [expr {round(($centre_x - $half_width) / $site_width) * $site_width}]
    set bottom [expr {$row_origin + round(($centre_y - $half_height - $row_origin) / $row_height) * $row_height}]

    set low [odb::dbNet_create $block ${group}_low]
    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    [$tie findITerm LO] connect $low
    set members [list $tie]
    foreach {cell count} $group_cells {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $spare_master($cell) ${group}_${cell}_$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            }
            lappend members $inst
        }
    }

    # Rows of about equal width, the tie cell first
    set x $left
    set y $bottom
    foreach inst $members {
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        if {$x + $width > $left + $row_width + 0.001} {
            set x $left
            set y [expr {$y + $row_height}]
        }
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width + $site_width}]
        set area [expr {$area + $width * $row_height}]
        if {[regexp {__df} [[$inst getMaster] getName]]} {
            incr flops
        }
        lappend created $inst
    }
    puts $listing [format "%-22s %8.1f %8.1f  conb_1*1 %s" $group $centre_x $centre_y [join $mix]]
}
close $listing

# Supplies first, since a dont_touch instance refuses every later connection (ODB-0370)
global_connect
foreach inst $created {
    if {![regexp {__df} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# Summary
set logic_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
        incr logic_cells
    }
}
puts [format "Spare cells: scheduler keep-out x %.0f to %.0f um, y %.0f to %.0f um, band y %.1f to %.1f um" \
    $keep_left $keep_right $keep_bottom $keep_top $band_bottom $band_top]
foreach site $sites {
    lassign $site_spot($site) x y members total
    puts [format "Spare cells: %-9s main cluster %4d of %4d registers at (%.1f, %.1f) um, groups in a %s" \
        $site $members $total $x $y $site_layout($site)]
}
foreach placement $placements {
    lassign $placement group x y
    puts [format "Spare cells: %-22s at (%.1f, %.1f) um, %d cells" $group $x $y $group_count]
}
puts [format "Spare cells: %d cells (%d flops, %d tie cells) in %d groups, %.0f um2, %.2f%% of %d logic cells" \
    [llength $created] $flops [llength $placements] [llength $placements] $area \
    [expr {100.0 * [llength $created] / $logic_cells}] $logic_cells]
