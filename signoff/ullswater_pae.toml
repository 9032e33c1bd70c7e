# Ullswater-PAE sign-off configuration, one flat level
include = "signoff/ullswater_pae.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/ullswater_pae/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/ullswater_pae/base/6_final.odb"
gds = "build/flow/results/sky130hd/ullswater_pae/base/6_final.gds"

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
