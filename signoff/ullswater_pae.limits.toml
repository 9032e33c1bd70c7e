# Ullswater-PAE: the specification's limits for the one level, ullswater_pae.
kind = "block"
kit = "sky130hd"
cells = 70000                      # twice the planned 35,000 cells

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3                    # per rail, with each SRAM at 4 mW

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # power on met4 and met5

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[timing]
max_delay_ns = 10                  # Gray pointer buses and other crossings

# Clocks: functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["rclk*"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Clocks: scan shift, every flop on the test clock at the clk_core pin
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

# Descriptor ingress, west edge, from the adjacent neighbor
[[timing.port]]
name = ["desc_valid", "desc_data"]
modes = ["func"]
input_ns = [0.0, 4.8]

# Ready, completion credits and failures, west edge
[[timing.port]]
name = ["desc_ready", "cpl_*"]
modes = ["func"]
output_ns = [0.0, 5.4]

# Vector stream, east edge, across a channel to the pin-timing generator
[[timing.port]]
name = ["vec_*"]
modes = ["func"]
output_ns = [0.0, 6.0]
load_ff = 40

# Capture lanes, south edge: data changes 1.0 to 9.0 ns after rclk rises at the pins
[[timing.port]]
name = ["cap*_data"]
modes = ["func"]
input_ns = [1.0, 9.0]
against = "pin"

# Every other port, and every port in scan shift: 40% of its clock's period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Sustained workload: a vector word from every lane in every core cycle
[[goal]]
figure = "bench_vector_fill_permille"
min = 1000

# Fixed latencies that test programs count on
[[goal]]
figure = "bench_max_head_to_vector_cycles"
max = 9

[[goal]]
figure = "bench_max_ready_resume_cycles"
max = 7

# Outline at the frozen RTL: the 1.5:1 die that 46% starting utilization gives (2497.8 x 1672.8 um, 4.178e6 um2),
# with room for row and site rounding only. A larger die does not buy routing room here.
[[goal]]
figure = "die_area_um2"
max = 4190000
