name,figure,value
ullswater_pae,bench_head_to_vector_cycles,5
ullswater_pae,bench_ready_resume_cycles,6
ullswater_pae,bench_vector_fill_permille,1000
ullswater_pae,cell_area_um2,356030
ullswater_pae,core_area_um2,4.03643e+06
ullswater_pae,die_area_um2,4.12362e+06
ullswater_pae,excepted_endpoints,230
ullswater_pae,exceptions,13
ullswater_pae,hold_slack_ns,0.054155
ullswater_pae,max_delays_ns,10
ullswater_pae,period_ns,12
ullswater_pae,power_mw,83.9388
ullswater_pae,setup_slack_ns,0.342636
ullswater_pae,synth_cells,28546
ullswater_pae,timed_endpoints,32585
ullswater_pae,wire_length_um,1.7146e+06
ullswater_pae-frame_close,bench_head_to_vector_cycles,5
ullswater_pae-frame_close,bench_ready_resume_cycles,6
ullswater_pae-frame_close,bench_vector_fill_permille,1000
ullswater_pae-frame_close,cell_area_um2,356030
ullswater_pae-frame_close,core_area_um2,4.03643e+06
ullswater_pae-frame_close,die_area_um2,4.12362e+06
ullswater_pae-frame_close,excepted_endpoints,230
ullswater_pae-frame_close,exceptions,13
ullswater_pae-frame_close,hold_slack_ns,0.054295
ullswater_pae-frame_close,max_delays_ns,10
ullswater_pae-frame_close,period_ns,12
ullswater_pae-frame_close,power_mw,83.9394
ullswater_pae-frame_close,setup_slack_ns,0.342476
ullswater_pae-frame_close,synth_cells,29146
ullswater_pae-frame_close,timed_endpoints,32585
ullswater_pae-frame_close,wire_length_um,1.71517e+06
