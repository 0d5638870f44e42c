name,figure,value
ldpc_core,bench_bist_cycles,5128
ldpc_core,bench_frame_cycles,7598
ldpc_core,bench_iteration_cycles,1026
ldpc_core,cell_area_um2,672863
ldpc_core,core_area_um2,1.8111e+06
ldpc_core,die_area_um2,1.85315e+06
ldpc_core,excepted_endpoints,0
ldpc_core,exceptions,1
ldpc_core,hold_slack_ns,0.023055
ldpc_core,period_ns,8.695
ldpc_core,power_mw,67.0505
ldpc_core,setup_slack_ns,0.554086
ldpc_core,synth_cells,29344
ldpc_core,timed_endpoints,44884
ldpc_core,wire_length_um,1.63515e+06
