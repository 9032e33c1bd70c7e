name,figure,value
ullswater_pae,bench_head_to_vector_cycles,5
ullswater_pae,bench_ready_resume_cycles,6
ullswater_pae,bench_vector_fill_permille,1000
ullswater_pae,cell_area_um2,381916
ullswater_pae,core_area_um2,4.09055e+06
ullswater_pae,die_area_um2,4.17832e+06
ullswater_pae,excepted_endpoints,280
ullswater_pae,exceptions,13
ullswater_pae,hold_slack_ns,0.002963
ullswater_pae,max_delays_ns,10
ullswater_pae,period_ns,12
ullswater_pae,power_mw,85.5855
ullswater_pae,setup_slack_ns,-0.393032
ullswater_pae,synth_cells,28721
ullswater_pae,timed_endpoints,34894
ullswater_pae,wire_length_um,2.27757e+06
