# Ullswater-PAE, scan shift mode

source /opt/signoff/sdc.tcl

# Test clock
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.36 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Shift
# test_mode high puts every lane register on clk_core through its clock mux, and scan_en high selects the scan data of every register and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# In test mode every reset reaches its registers straight from its port, so the resets stay released throughout shift.
set_case_analysis 1 [get_ports {rst_core_n rst_cap*_n}]

# Lane clock muxes
# test_mode selects clk_core at each lane mux. The mux arcs carry no condition on the select, so disable the rclkN input.
set_disable_timing -from A0 -to X [get_cells *u_clock_mux.u_cell]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.040 [get_ports {vec_valid vec_state[*] vec_tset[*]}]

# Ports
set core_outside [at_mean_arrival clk_core]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$core_outside -max 20.0 $data_inputs
set_input_delay {*}$core_outside -min 0.0 $data_inputs
set_output_delay {*}$core_outside -max 20.0 [all_outputs]
set_output_delay {*}$core_outside -min 0.0 [all_outputs]

# Synchronizers
# Synchronizer registers stay out of the scan chains and nothing observes them while scan_en is high, so paths into them are not timed in shift.
# The floorplan check proves it on every placed database: each scan flop takes scan_en on SCE through buffers alone, so in shift it loads only its chain predecessor.
set_false_path -to [get_pins *_sync.first*/D]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only. Their derates follow the kit's corner delays, from a generated file beside this one.
source [file join [file dirname [info script]] sram_derate.tcl]

# Transition
# The SRAM views allow 0.04 ns on their inputs, which no driver meets. Their pins are held to this bound instead,
# the standard cells' own limit. The flow's copy of the SRAM views leaves them at the views' 0.5 ns default.
set_max_transition 1.5 [current_design]
