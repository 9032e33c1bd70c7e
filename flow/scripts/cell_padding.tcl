# Placement padding, set before each legalisation

# A tie cell that abuts some neighbours breaks npc.2, so each keeps a free site on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Scheduler cells
# The router's violations gather where the scoreboard's cells abut and their pins crowd met1 (run R4), so every
# scheduler cell keeps free sites beside it. Cells that repair adds inside its cones join them.
source [file join [file dirname [info script]] scheduler_cells.tcl]
foreach inst $scheduler_cells {
    dpl::set_padding_inst $inst $::env(PAE_SCHEDULER_PADDING) $::env(PAE_SCHEDULER_PADDING)
}
