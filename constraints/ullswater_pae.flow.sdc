# Ullswater-PAE, functional mode as the flow times it

source $::env(PAE_FUNC_SDC)

# Static test inputs
# Port buffering and repair pass over nets that case analysis holds, so the flow frees test_mode and scan_en.
# Both are static in functional operation, and scan shift is timed in its own mode, so they stay untimed here.
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -from [get_ports {test_mode scan_en}]
