name,figure,value
ullswater_pae,bench_head_to_vector_cycles,5
ullswater_pae,bench_ready_resume_cycles,6
ullswater_pae,bench_vector_fill_permille,1000
ullswater_pae,cell_area_um2,357913
ullswater_pae,core_area_um2,4.03719e+06
ullswater_pae,die_area_um2,4.12439e+06
ullswater_pae,excepted_endpoints,228
ullswater_pae,exceptions,13
ullswater_pae,hold_slack_ns,0.053726
ullswater_pae,max_delays_ns,10
ullswater_pae,period_ns,12
ullswater_pae,power_mw,84.6583
ullswater_pae,setup_slack_ns,0.266702
ullswater_pae,synth_cells,28687
ullswater_pae,timed_endpoints,32564
ullswater_pae,wire_length_um,1.77194e+06
ullswater_pae-frame_close,bench_head_to_vector_cycles,5
ullswater_pae-frame_close,bench_ready_resume_cycles,6
ullswater_pae-frame_close,bench_vector_fill_permille,1000
ullswater_pae-frame_close,cell_area_um2,357913
ullswater_pae-frame_close,core_area_um2,4.03719e+06
ullswater_pae-frame_close,die_area_um2,4.12439e+06
ullswater_pae-frame_close,excepted_endpoints,228
ullswater_pae-frame_close,exceptions,13
ullswater_pae-frame_close,hold_slack_ns,0.053618
ullswater_pae-frame_close,max_delays_ns,10
ullswater_pae-frame_close,period_ns,12
ullswater_pae-frame_close,power_mw,84.6586
ullswater_pae-frame_close,setup_slack_ns,0.267074
ullswater_pae-frame_close,synth_cells,28749
ullswater_pae-frame_close,timed_endpoints,32564
ullswater_pae-frame_close,wire_length_um,1.7723e+06
