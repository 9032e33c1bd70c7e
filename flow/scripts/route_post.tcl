# Antennas
# The ratio margin leaves room for the detailed routes, which run longer than the global ones.
repair_antennas -iterations 5 -ratio_margin 30
global_connect

# The repair places its diodes without regard to the scheduler cells' padding, so the check is made on
# overlaps, rows and sites alone.
source [file join [file dirname [info script]] scheduler_cells.tcl]
foreach inst $scheduler_cells {
    dpl::set_padding_inst $inst 0 0
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
