# Deliberate bad input for scripts/scan_shift_sim, written by hand: chain 3 skips the flop ahead of its last one, so it shifts one cycle short of its listing.
set block [ord::get_db_block]

# The flop that drives a net, seen through buffers
proc flop_behind {net} {
    while {1} {
        set inst NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "NULL" || ![string match *__buf_* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

set last [flop_behind [[$block findBTerm {scan_out[3]}] getNet]]
set skipped [flop_behind [[$last findITerm SCD] getNet]]
[$last findITerm SCD] connect [[$skipped findITerm SCD] getNet]
puts "changed: [$last getName] now shifts from ahead of [$skipped getName]"
