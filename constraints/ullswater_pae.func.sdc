# Ullswater-PAE, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 12.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.36 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Lane clocks
foreach lane {0 1 2 3} {
    create_clock -name rclk$lane -period 20.0 [get_ports rclk$lane]
}
set_clock_uncertainty -setup 0.6 [get_clocks rclk*]
set_clock_uncertainty -hold 0.05 [get_clocks rclk*]

# Functional operation
# test_mode and scan_en are held low, so each lane mux passes rclkN and every scan flop takes its data input.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The lane mux arcs carry no condition on the select, so the timer would still pass clk_core to the lane
# registers: disable that input.
set_disable_timing -from A1 -to X [get_cells *u_clock_mux.u_cell]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.040 [get_ports {vec_valid vec_state[*] vec_tset[*]}]

# Descriptor ingress, west edge
set core_outside [at_mean_arrival clk_core]
set descriptor_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -max 4.8 $descriptor_inputs
set_input_delay {*}$core_outside -min 0.0 $descriptor_inputs

# Ready and completions, west edge
set completion_outputs [get_ports {desc_ready cpl_credit[*] cpl_fail[*]}]
set_output_delay {*}$core_outside -max 5.4 $completion_outputs
set_output_delay {*}$core_outside -min 0.0 $completion_outputs

# Vector stream, east edge
set vector_outputs [get_ports {vec_valid vec_state[*] vec_tset[*]}]
set_output_delay {*}$core_outside -max 6.0 $vector_outputs
set_output_delay {*}$core_outside -min 0.0 $vector_outputs

# Test ports
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 4.8 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 4.8 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Capture lanes, south edge
# The pin electronics give the data window at the pins, so these delays count from the rclkN edge at its port.
foreach lane {0 1 2 3} {
    set capture_inputs [get_ports cap${lane}_data[*]]
    set_input_delay -clock rclk$lane -max 9.0 $capture_inputs
    set_input_delay -clock rclk$lane -min 1.0 $capture_inputs
}

# Resets
# Resets are asserted asynchronously and released through a synchronizer in each domain, so they carry no cycle budget.
# The input delay only gives the timer a start, and set_max_delay bounds the paths, with hold dropped.
set reset_inputs [get_ports {rst_core_n rst_cap*_n}]
set_input_delay -clock clk_core 0.0 $reset_inputs
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Lane crossings
# Each lane exchanges only Gray pointers, through two-flop synchronizers, and buffer words that are read after the synchronized pointer shows them.
# Bound them at 10 ns from the launching clock pin and drop hold, because the clocks are unrelated.
foreach lane {0 1 2 3} {
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks rclk$lane] -to [get_clocks clk_core]
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rclk$lane]
    set_false_path -hold -from [get_clocks rclk$lane] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rclk$lane]
}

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
