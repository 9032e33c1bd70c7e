# A tie cell that abuts some neighbours breaks npc.2, so each keeps a free site on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Layer adjustments
# Set here rather than at the floorplan, because the placer reads them too and would inflate the cells.
foreach layer {met1 met2 met3 met4} adjustment $::env(PAE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
