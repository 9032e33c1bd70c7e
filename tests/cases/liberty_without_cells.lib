library (sky130_fd_sc_hd__tt_025C_1v80) {
    time_unit : "1ns";
}
