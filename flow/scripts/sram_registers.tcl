# SRAM interface registers, moved beside the port 0 pins they serve

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connectivity
proc is_register {inst} {
    return [regexp {__(s|se|e)?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]
}

# Register output that drives an SRAM input, directly or through buffers and inverters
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

# Whether a register output reaches SRAM pins alone past buffers and inverters, scan inputs aside
proc feeds_sram_alone {pin} {
    set nets [list [$pin getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$inst getMaster] isBlock] || [[$load getMTerm] getName] eq "SCD"} continue
            if {![is_buffer $inst]} {
                return 0
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return 1
}

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Interface registers
# Each register is listed with its own D or Q pin and the SRAM pins that this pin serves.
set macros {}
set served {}
set register_pin {}
set kind {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set name [[$iterm getMTerm] getName]
        if {[regexp {^(addr0|din0|wmask0|csb0|web0)} $name]} {
            set pin [launch_pin $iterm]
            if {$pin eq "NULL"} continue
            set register [$pin getInst]
            dict set register_pin $register $pin
            dict set kind $register launch
            dict lappend served $register $iterm
        } elseif {[string match dout0* $name]} {
            foreach load [$net getITerms] {
                set register [$load getInst]
                if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" && [is_register $register]} {
                    dict set register_pin $register $load
                    dict set kind $register capture
                    dict lappend served $register $iterm
                }
            }
        }
    }
}
if {![llength $macros]} {
    utl::error FLW 830 "No SRAM macros in the block"
}

# Registers to move
# A launch register that also feeds other logic stays where the placer put it. Its SRAM input has most of the
# cycle to spare, while the logic ahead of the register does not, and moving it would add the wire to that side.
set candidates {}
set kept {}
dict for {register pins} $served {
    if {[dict get $kind $register] eq "launch" && ![feeds_sram_alone [dict get $register_pin $register]]} {
        dict set kept $register 1
    } elseif {[$register getPlacementStatus] ni {FIRM LOCKED COVER}} {
        dict set candidates $register $pins
    }
}

# Worst distance from a register pin to the SRAM pins it serves, by macro and kind
proc worst_distances {registers register_pin kind} {
    set worst {}
    dict for {register pins} $registers {
        lassign [centre [dict get $register_pin $register]] x y
        foreach pin $pins {
            lassign [centre $pin] pin_x pin_y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            set key [list [$pin getInst] [dict get $kind $register]]
            if {![dict exists $worst $key] || $distance > [dict get $worst $key]} {
                dict set worst $key $distance
            }
        }
    }
    return $worst
}
set before [worst_distances $candidates $register_pin $kind]

# Rows and keep-outs
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keepouts {}
foreach macro $macros {
    set box [$macro getBBox]
    set halo [$macro getHalo]
    if {$halo eq "NULL"} {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}

# Moves
# Each register takes the free slot nearest to its SRAM pin, searched over the rows within a growing window. Capture
# registers go first, because the SRAM's weak read drivers see their wire. A register that serves two SRAMs goes to
# the mean of its pins.
set queue {}
dict for {register pins} $candidates {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [centre $pin] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set rank [expr {[dict get $kind $register] eq "capture" ? 0 : 1}]
    lappend queue [list $rank [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}] $register]
}

# Moved registers take at most this share of a row near the pins, so that legalisation keeps room for the cells
# that the placer already put there.
set register_share 0.4
set taken {}
set moved {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $queue]] {
    lassign $entry rank x y register
    set width [[$register getMaster] getWidth]
    set pad [expr {round($width * (1.0 / $register_share - 1) / 2)}]
    set want [expr {$x - $width / 2}]
    set best {}
    foreach window {40000 80000 160000 320000} {
        foreach row $rows {
            lassign $row row_y row_left row_right orient
            set middle_y [expr {$row_y + $row_height / 2}]
            if {abs($middle_y - $y) > $window} continue
            set blocked [list [list $row_right $row_right]]
            foreach box $keepouts {
                lassign $box left bottom right top
                if {$bottom < $row_y + $row_height && $top > $row_y} {
                    lappend blocked [list $left $right]
                }
            }
            if {[dict exists $taken $row_y]} {
                lappend blocked {*}[dict get $taken $row_y]
            }
            set free_left $row_left
            foreach span [lsort -integer -index 0 $blocked] {
                lassign $span left right
                set last [expr {$left - $width}]
                set slot [expr {min(max($want, $free_left), $last)}]
                set slot [expr {$row_left + ($slot - $row_left) / $site_width * $site_width}]
                if {$slot < $free_left} {
                    incr slot $site_width
                }
                if {$slot <= $last} {
                    set cost [expr {abs($slot + $width / 2 - $x) + abs($middle_y - $y)}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $slot $row_y $orient]
                    }
                }
                set free_left [expr {max($free_left, $right)}]
            }
        }
        if {[llength $best]} break
    }
    if {![llength $best]} {
        utl::warn FLW 831 "No free slot near the SRAM pins for [$register getName]"
        continue
    }
    lassign $best cost slot_x slot_y orient
    dict lappend taken $slot_y [list [expr {$slot_x - $pad}] [expr {$slot_x + $width + $pad}]]
    $register setOrient $orient
    $register setLocation $slot_x $slot_y
    $register setPlacementStatus PLACED
    dict set moved $register $rank
}
set after [worst_distances $candidates $register_pin $kind]

# Summary per macro
proc um_at {distances key dbu} {
    if {![dict exists $distances $key]} {
        return 0.0
    }
    return [expr {[dict get $distances $key] / double($dbu)}]
}
foreach macro $macros {
    set count {capture 0 launch 0 kept 0}
    dict for {register pins} $served {
        if {$macro ni [lmap pin $pins {$pin getInst}]} continue
        if {[dict exists $moved $register]} {
            dict incr count [dict get $kind $register]
        } elseif {[dict exists $kept $register]} {
            dict incr count kept
        }
    }
    utl::info FLW 832 [format "%s: %d capture registers moved, worst %.1f um before and %.1f um after; %d launch registers moved, worst %.1f um before and %.1f um after; %d launch registers kept" \
        [$macro getName] [dict get $count capture] [um_at $before [list $macro capture] $dbu] [um_at $after [list $macro capture] $dbu] \
        [dict get $count launch] [um_at $before [list $macro launch] $dbu] [um_at $after [list $macro launch] $dbu] [dict get $count kept]]
}
if {![dict size $moved]} {
    utl::error FLW 833 "No SRAM interface register found to move"
}
