name,figure,value
ullswater_pae,bench_head_to_vector_cycles,5
ullswater_pae,bench_ready_resume_cycles,6
ullswater_pae,bench_vector_fill_permille,1000
ullswater_pae,cell_area_um2,355054
ullswater_pae,core_area_um2,4.03719e+06
ullswater_pae,die_area_um2,4.12439e+06
ullswater_pae,excepted_endpoints,232
ullswater_pae,exceptions,13
ullswater_pae,hold_slack_ns,0.020802
ullswater_pae,max_delays_ns,10
ullswater_pae,period_ns,12
ullswater_pae,power_mw,84.4591
ullswater_pae,setup_slack_ns,0.072353
ullswater_pae,synth_cells,28687
ullswater_pae,timed_endpoints,32566
ullswater_pae,wire_length_um,1.77039e+06
