# Deliberate bad input for scripts/clock_report.tcl, written by hand: both edits at once, a late SRAM clock (the item that the bad inputs' list covers) and a late lane 1 capture register (an item that it does not).
source tests/cases/clock_late_sram_clock.tcl
source tests/cases/clock_late_capture_register.tcl
