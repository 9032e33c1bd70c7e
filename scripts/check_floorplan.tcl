# Floorplan and scan targets, held on the floorplan and placed databases
#
# openroad -exit -no_init scripts/check_floorplan.tcl
#   env PAE_FLOORPLAN_ODB, PAE_PLACED_ODB, PAE_SCAN_LISTING, PAE_FLOW_CONFIG, optional PAE_FLOORPLAN_EDIT

set failures 0
set checks 0

proc judge {ok name detail} {
    global failures checks
    incr checks
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

proc um {value} {
    return [expr {$value / 1000.0}]
}

foreach variable {PAE_FLOORPLAN_ODB PAE_PLACED_ODB PAE_SCAN_LISTING PAE_FLOW_CONFIG} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "FAIL  input: $variable is unset or names no file"
        puts "check_floorplan: 0 passed, 1 failed"
        exit 1
    }
}

# Utilization at the floorplan, after scan mapping and taps
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(PAE_FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
if {[$block getDbUnitsPerMicron] != 1000} {
    puts "FAIL  input: database units are not 1000 per um"
    exit 1
}
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
judge [expr {abs($utilization - 46.0) <= 0.5}] utilization [format "%.2f%% of a %.1f x %.1f um core, target 46%% within 0.5" $utilization $core_width $core_height]
set aspect [expr {$core_width / $core_height}]
judge [expr {abs($aspect - 1.5) <= 0.01}] aspect [format "core %.3f:1, target 1.5:1" $aspect]
# Synchronizer flops stay plain, so that no chain runs through a synchronizer.
set scan_flops 0
set sync_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s(e)?df} $master]} {
        incr scan_flops
    } elseif {[regexp {__df[a-z]+_[0-9]+$} $master]} {
        if {[regexp {u_[a-z_]*sync} [$inst getName]]} {
            incr sync_flops
        } else {
            lappend plain_flops [$inst getName]
        }
    }
}
judge [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] scan_mapped "$scan_flops scan flops, $sync_flops synchronizer flops, [llength $plain_flops] other plain flops [lrange $plain_flops 0 3]"

# Placed database, with an optional edit applied in memory (a deliberate bad input)
read_db $::env(PAE_PLACED_ODB)
set block [ord::get_db_block]
if {[info exists ::env(PAE_FLOORPLAN_EDIT)] && $::env(PAE_FLOORPLAN_EDIT) ne ""} {
    source $::env(PAE_FLOORPLAN_EDIT)
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_middle_x [expr {($core_left + $core_right) / 2}]
set core_middle_y [expr {($core_bottom + $core_top) / 2}]

# Macros: inside the core, apart, oriented toward the band
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
judge [expr {[llength $macros] == 6}] macro_count "[llength $macros] SRAMs"
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    set bottom [um [$box yMin]]
    set top [um [$box yMax]]
    set edge [expr {min($left - $core_left, $core_right - $right, $bottom - $core_bottom, $core_top - $top)}]
    judge [expr {$edge >= 30.0 - 0.01}] macro_edge/$name [format "%.1f um from the core edge, at least 30" $edge]
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed/$name [$inst getPlacementStatus]

    set data_y {}
    set control_x {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin_box [$iterm getBBox]
        if {[string match {dout0*} $pin]} {
            lappend data_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        } elseif {[string match {addr0*} $pin]} {
            lappend control_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        }
    }
    set centre_y [expr {($bottom + $top) / 2}]
    set centre_x [expr {($left + $right) / 2}]
    set data_mean [expr {[tcl::mathop::+ {*}$data_y] / [llength $data_y]}]
    set control_mean [expr {[tcl::mathop::+ {*}$control_x] / [llength $control_x]}]
    set toward_band [expr {($centre_y > $core_middle_y) ? ($data_mean < $centre_y) : ($data_mean > $centre_y)}]
    judge $toward_band macro_data_side/$name [format "port 0 data pins at y %.1f, macro centre %.1f" $data_mean $centre_y]
    set toward_middle [expr {abs($control_mean - $core_middle_x) <= abs($centre_x - $core_middle_x) + 1.0}]
    if {abs($centre_x - $core_middle_x) < 1.0} {
        set toward_middle 1
    }
    judge $toward_middle macro_control_side/$name [format "port 0 address pins at x %.1f, macro centre %.1f" $control_mean $centre_x]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        set gap_x [expr {max([um [$b xMin]] - [um [$a xMax]], [um [$a xMin]] - [um [$b xMax]])}]
        set gap_y [expr {max([um [$b yMin]] - [um [$a yMax]], [um [$a yMin]] - [um [$b yMax]])}]
        set gap [expr {max($gap_x, $gap_y)}]
        set pair "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
        judge [expr {$gap >= 60.0 - 0.01}] macro_spacing/[llength $pair] [format "%s %.1f um apart, at least 60" $pair $gap]
    }
}

# Keep-outs: soft blockages in the channel mouths
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
judge [expr {$soft >= 6}] soft_blockages "$soft soft blockages"
set halos 0
foreach inst $macros {
    if {[$inst getHalo] ne "NULL"} {
        incr halos
    }
}
judge [expr {$halos == [llength $macros]}] halos "$halos of [llength $macros] SRAMs have a halo"

# Pin sides
proc pin_side {bterm} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
    set best [lindex [lsort -real -stride 2 -index 0 $distances] 1]
    return $best
}
set sides {
    west {desc_* cpl_* rst_core_n test_mode scan_en scan_in*}
    east {vec_* scan_out*}
    south {cap*_data* rclk* rst_cap*_n clk_core}
}
set wrong {}
set unplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        incr unplaced
        continue
    }
    set expected none
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    set side [pin_side $bterm]
    if {$side ne $expected} {
        lappend wrong "$name:$side"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {met1 met2 met3 met4}} {
                lappend wrong "$name:$layer"
            }
        }
    }
}
judge [expr {[llength $wrong] == 0 && $unplaced == 0}] pin_sides "[llength $wrong] misplaced, $unplaced unplaced [lrange $wrong 0 5]"
set clock_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set die_middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
judge [expr {abs($clock_x - $die_middle) <= 50.0}] clock_pin [format "clk_core at x %.1f, die centre %.1f" $clock_x $die_middle]

# Supplies
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                incr open_supply
            }
        }
    }
}
judge [expr {$open_supply == 0}] supplies "$open_supply supply pins without a supply net"

# Legal placement
set unplaced_cells 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced_cells
    }
}
judge [expr {$unplaced_cells == 0}] placed "$unplaced_cells instances not placed"

# SRAM interface registers
# Distance is Manhattan, from the register's own D or Q pin to the SRAM pin that it captures or launches. A launch
# register is held to the limit only when it feeds nothing but this SRAM, because one that other logic or another
# SRAM shares cannot sit beside the pin.
set sram_register_limit 100.0

proc is_register {inst} {
    return [regexp {__(s|se|e)?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]
}

# Register Q that drives an SRAM input, directly or through buffers and inverters
proc launch_pin {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[is_register $inst]} {
            return $driver
        }
        if {![is_buffer $inst]} break
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Loads past buffers and inverters: register D pins, SRAM pins and other logic, scan inputs left out
proc loads_past_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} {
            dict lappend found other port
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set pin [[$load getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                dict lappend found sram $inst
            } elseif {[is_register $inst] && $pin eq "D"} {
                dict lappend found register $load
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {$pin ne "SCD"} {
                dict lappend found other $load
            }
        }
    }
    return $found
}

proc pin_distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    return [um [expr {abs(([$box_a xMin] + [$box_a xMax]) / 2 - ([$box_b xMin] + [$box_b xMax]) / 2) \
        + abs(([$box_a yMin] + [$box_a yMax]) / 2 - ([$box_b yMin] + [$box_b yMax]) / 2)}]]
}

proc note_worst {variable distance register pin} {
    upvar $variable worst
    if {$distance > [lindex $worst 0]} {
        set worst [list $distance "[string map {\\ ""} [[$register getInst] getName]] to $pin"]
    }
}

foreach inst $macros {
    set bits 0
    set captured 0
    set held 0
    set shared 0
    set capture_worst {0.0 none}
    set held_worst {0.0 none}
    set shared_worst {0.0 none}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match dout0* $pin]} {
            incr bits
            set loads [loads_past_buffers [$iterm getNet]]
            set registers {}
            if {[dict exists $loads register]} {
                set registers [dict get $loads register]
                incr captured
            }
            foreach register $registers {
                note_worst capture_worst [pin_distance $register $iterm] $register $pin
            }
        } elseif {[regexp {^(addr0|din0|wmask0|csb0|web0)} $pin]} {
            set register [launch_pin $iterm]
            if {$register eq "NULL"} continue
            set loads [loads_past_buffers [$register getNet]]
            set srams [lsort -unique [dict get $loads sram]]
            if {[dict exists $loads other] || [dict exists $loads register] || [llength $srams] > 1} {
                incr shared
                note_worst shared_worst [pin_distance $register $iterm] $register $pin
            } else {
                incr held
                note_worst held_worst [pin_distance $register $iterm] $register $pin
            }
        }
    }
    set name [$inst getName]
    lassign $capture_worst distance where
    judge [expr {$bits > 0 && $captured == $bits && $distance <= $sram_register_limit}] sram_capture/$name \
        [format "%d of %d dout0 bits captured by a register, worst %.1f um (%s), limit %.0f um" $captured $bits $distance $where $sram_register_limit]
    lassign $held_worst distance where
    judge [expr {$distance <= $sram_register_limit}] sram_launch/$name \
        [format "%d inputs from registers that serve this SRAM alone, worst %.1f um (%s), limit %.0f um, and %d from shared registers, worst %.1f um, not held" \
            $held $distance $where $sram_register_limit $shared [lindex $shared_worst 0]]
}

# Routing layers in the flow's settings
set config [open $::env(PAE_FLOW_CONFIG)]
set settings [read $config]
close $config
judge [regexp -line {^export MAX_ROUTING_LAYER = met4$} $settings] routing_layers "MAX_ROUTING_LAYER in the flow settings"

# Scan chains
set listing [open $::env(PAE_SCAN_LISTING)]
set chains {}
set lockups 0
set previous_root {}
set domain_changes_without_lockup 0
set chain_of {}
set duplicates 0
while {[gets $listing line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    # Instance names carry backslashes, so the line is split on blanks rather than read as a Tcl list.
    lassign [regexp -all -inline {\S+} $line] chain position kind name root edge
    set name [string map {\\ ""} $name]
    dict incr chains $chain
    if {$kind eq "lockup"} {
        incr lockups
    } elseif {[dict exists $chain_of $name]} {
        incr duplicates
    } else {
        dict set chain_of $name $chain
    }
    if {$kind eq "flop" && [dict exists $previous_root $chain] && [dict get $previous_root $chain] ne "$root $edge" && ![string match lockup* [dict get $previous_root $chain]]} {
        incr domain_changes_without_lockup
    }
    dict set previous_root $chain [expr {$kind eq "lockup" ? "lockup" : "$root $edge"}]
    set last($chain) $name
}
close $listing
judge [expr {[dict size $chains] == 8}] chain_count "[dict size $chains] chains"
set lengths [dict values $chains]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
judge [expr {$longest - $shortest <= 0.05 * $longest + 2}] chain_balance "chains of $shortest to $longest elements"
judge [expr {$duplicates == 0}] chain_unique "$duplicates registers listed twice"
judge [expr {$domain_changes_without_lockup == 0}] chain_lockups "$lockups lockup latches, $domain_changes_without_lockup clock changes without one"
set sequential 0
foreach inst [$block getInsts] {
    if {[regexp {__s(e)?df} [[$inst getMaster] getName]]} {
        incr sequential
        set name [string map {\\ ""} [$inst getName]]
        if {![dict exists $chain_of $name]} {
            lappend unchained $name
        }
    }
}
set missing [expr {[info exists unchained] ? [llength $unchained] : 0}]
judge [expr {$missing == 0}] chain_cover "$missing of $sequential scan flops on no chain"
set sync_ends 0
foreach chain [dict keys $chains] {
    if {[regexp {\.first\M} $last($chain)]} {
        incr sync_ends
    }
}
judge [expr {$sync_ends == 0}] chain_ends "$sync_ends chains end on a synchronizer's first stage"

# Scan enable
# Every scan flop must take scan_en on SCE through buffers alone, so that in shift each one loads only its chain
# predecessor. This is the proof behind the shift constraints' false path into the synchronizers, which stay off the chains.
proc driver_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set inst [$candidate getInst]
                if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
                    set next [[$inst findITerm A] getNet]
                }
            }
        }
        set net $next
    }
    return none
}
set wrong_enable 0
foreach inst [$block getInsts] {
    if {[regexp {__s(e)?df} [[$inst getMaster] getName]]} {
        if {[driver_port [$inst findITerm SCE]] ne "scan_en"} {
            incr wrong_enable
        }
    }
}
judge [expr {$wrong_enable == 0}] scan_enable "$wrong_enable scan flops whose SCE is not scan_en through buffers"

puts "check_floorplan: [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
