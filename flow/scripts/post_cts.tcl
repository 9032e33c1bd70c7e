# Port budgets against the built tree
# The SDC is read again now that at_mean_arrival can measure the tree, so the port delays follow the mean register clock.
set ::clock_tree_built 1
source $::env(PAE_FLOW_SDC)

# Timing repair
repair_timing_helper
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
