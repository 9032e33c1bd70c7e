# Boxes of a placed or routed database, one line each, for the layout picture
read_db $::env(PAE_ODB)
set block [ord::get_db_block]
set out [open $::env(PAE_BOXES) w]

proc emit {out kind box} {
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

emit $out die [$block getDieArea]
emit $out core [$block getCoreArea]

# Macros and their port 0 pins
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    emit $out macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(dout0|din0)\[} $pin]} {
            emit $out data_pin [$iterm getBBox]
        } elseif {[regexp {^(clk0|csb0|web0|addr0)} $pin]} {
            emit $out control_pin [$iterm getBBox]
        }
    }
}

# Standard cells by unit
set units {
    u_capture capture
    u_deskew deskew
    u_expander expander
    u_queue queue
    u_scheduler scheduler
    u_ingress ingress
    u_config ingress
    u_merger merger
    u_tset tset
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[regexp {tapvpwr|fill|decap} [$master getName]]} continue
    set kind other
    foreach {pattern unit} $units {
        if {[string first $pattern [$inst getName]] >= 0} {
            set kind $unit
            break
        }
    }
    emit $out $kind [$inst getBBox]
}
# Spare cells that a metal-only change put to use, which the picture marks
if {[info exists ::env(PAE_MARK_SPARES)] && $::env(PAE_MARK_SPARES) eq "1"} {
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                emit $out spare [$inst getBBox]
                break
            }
        }
    }
}
foreach blockage [$block getBlockages] {
    emit $out blockage [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        emit $out port [$bpin getBBox]
    }
}
close $out
