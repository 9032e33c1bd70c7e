# A tie cell that abuts some neighbours breaks npc.2, so each keeps a free site on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Layer adjustments
# Set here rather than at the floorplan, because the placer reads them too and would inflate the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1
