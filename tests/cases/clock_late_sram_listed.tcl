# Deliberate bad input for scripts/clock_report.tcl, written by hand: the late SRAM clock of clock_late_sram_clock.tcl, judged against a list that covers the skew item only up to 0.6 ns.
source tests/cases/clock_late_sram_clock.tcl
