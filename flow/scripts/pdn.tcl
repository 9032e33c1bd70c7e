# Supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
# Each met1-to-met4 via stack takes four met2 tracks and two met3 tracks where it stands, so the met4 straps
# are four times the stock pitch apart and the stacks two cuts wide. The rails then carry their current up
# to 54 um to a stack, which adds well under 1 mV to the drop (doc/specification.rst, power grid).
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 108.56 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4} -max_columns 2
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# Each SRAM has its vccd1 and vssd1 rings on met4 and met3; the met5 straps that cross it land on the ring's met4 sides.
define_pdn_grid -name sram -voltage_domains CORE -macro -grid_over_boundary -halo {2 2 2 2} \
    -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
add_pdn_connect -grid sram -layers {met4 met5}
