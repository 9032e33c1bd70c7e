# Antennas
# The ratio margin leaves room for the detailed routes, which run longer than the global ones.
repair_antennas -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
