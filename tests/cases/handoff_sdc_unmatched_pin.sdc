# An exception on a register that the netlist does not have
set_false_path -to [get_pins {u_merger.no_such_register/D}]
