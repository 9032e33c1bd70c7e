source [file join [file dirname [info script]] cell_padding.tcl]

# Layer adjustments
# Set here rather than at the floorplan, because the placer reads them too and would inflate the cells.
foreach layer {met1 met2 met3 met4} adjustment $::env(PAE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
