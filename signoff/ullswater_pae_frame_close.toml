# Ullswater-PAE: the frame close change, a metal-only ECO on the base level's routed database
include = "signoff/ullswater_pae.limits.toml"
name = "ullswater_pae-frame_close"
design = "build/frame_close/source/design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/ullswater_pae/frame_close/1_2_yosys.v"
odb = "build/flow/results/sky130hd/ullswater_pae/frame_close/6_final.odb"
gds = "build/flow/results/sky130hd/ullswater_pae/frame_close/6_final.gds"

# Metal-only: the same cells in the same places, fill too, and nothing on via4 or met5 moves
[frozen]
start = "build/flow/results/sky130hd/ullswater_pae/eco/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via4", "met5"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/ullswater_pae.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ullswater_pae.shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis, so the RTL ties scan_out low"

[power]
workload = "test=workload"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/din0*", "*.u_macro/csb0", "*.u_macro/web0", "*.u_macro/addr1*", "*.u_macro/csb1"]
reason = "the SRAM views set a 0.04 ns input transition limit that no kit cell meets; the SDC's limit holds these pins instead"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold a scan bit for half a cycle where a chain passes between the clk_core tree and a lane's clock mux branch"

[[allow]]
what = "unread_input"
names = ["desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[58]"]
reason = "no beat format names these bits, and the interface document says that unnamed bits are ignored"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_capture.write_gray", "g_lane[*].u_capture.read_gray", "g_lane[*].u_capture.read_binary[4]"]
reason = "each lane's 5-bit Gray write and read pointers cross through two-flop pae_sync stages; synthesis merges the top Gray bit of a read pointer with its binary twin"

[[crossing]]
scheme = "synchroniser"
from = ["rst_cap*_n"]
reason = "a lane's capture reset reaches its core half only through a two-flop clk_core synchronizer, so that it asserts and releases in step with the scheduler"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "g_lane[*].u_deskew.capture_enable"]
modes = ["func"]
reason = "the core reset and each lane's restart hold are asserted at once and released through a pae_reset_sync in the domain that they release"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_capture.buffer"]
to = ["g_lane[*].u_deskew.ready"]
reason = "buffer words are read only after the synchronized write pointer shows them"
