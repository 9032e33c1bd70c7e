# Placed timing, functional mode, both corners

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PAE_FUNC_SDC)
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt

# Summary
set summary {}
foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
        lappend summary [format "%-5s %-4s WNS %8.3f ns  TNS %10.3f ns" $corner $side \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
set stream [open $report w]
puts $stream [join $summary \n]
close $stream
puts [join $summary \n]

# Worst paths
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full >> $report
report_checks -scenes slow -path_delay max -group_path_count 40 -format end >> $report
report_checks -scenes fast -path_delay min -group_path_count 3 -format full >> $report

# Port budgets
report_checks -scenes slow -path_delay max -from [get_ports {desc_valid desc_data[*]}] -format end >> $report
report_checks -scenes slow -path_delay max -to [get_ports {desc_ready cpl_credit[*] cpl_fail[*]}] -format end >> $report
report_checks -scenes slow -path_delay max -to [get_ports {vec_valid vec_state[*] vec_tset[*]}] -format end >> $report
report_checks -scenes slow -path_delay max -from [get_ports {cap*_data[*]}] -format end >> $report
report_checks -scenes fast -path_delay min -from [get_ports {cap*_data[*]}] -format end >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts "Placed timing report: $report"
