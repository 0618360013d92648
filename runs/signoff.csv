name,figure,value
sailor_fde,bench_cycles,317766
sailor_fde,bench_descriptor_interval,80
sailor_fde,bench_frame_gap,7626
sailor_fde,cell_area_um2,19519.4
sailor_fde,core_area_um2,64608.5
sailor_fde,die_area_um2,66870.1
sailor_fde,excepted_endpoints,336
sailor_fde,exceptions,13
sailor_fde,hold_slack_ns,0.009112
sailor_fde,max_delays_ns,0.6944
sailor_fde,period_ns,0.6944
sailor_fde,power_mw,248.235
sailor_fde,setup_slack_ns,0.019651
sailor_fde,synth_cells,86670
sailor_fde,timed_endpoints,113312
sailor_fde,wire_length_um,1.0844e+06
sailor_fde_b0,bench_cycles,317766
sailor_fde_b0,bench_descriptor_interval,80
sailor_fde_b0,bench_frame_gap,7626
sailor_fde_b0,cell_area_um2,19519.4
sailor_fde_b0,core_area_um2,64608.5
sailor_fde_b0,die_area_um2,66870.1
sailor_fde_b0,excepted_endpoints,336
sailor_fde_b0,exceptions,13
sailor_fde_b0,hold_slack_ns,0.004112
sailor_fde_b0,max_delays_ns,0.6944
sailor_fde_b0,period_ns,0.6944
sailor_fde_b0,power_mw,248.235
sailor_fde_b0,setup_slack_ns,0.019651
sailor_fde_b0,synth_cells,127041
sailor_fde_b0,timed_endpoints,113312
sailor_fde_b0,wire_length_um,1.0844e+06
sailor_fde_c0,bench_cycles,317766
sailor_fde_c0,bench_descriptor_interval,80
sailor_fde_c0,bench_frame_gap,7626
sailor_fde_c0,cell_area_um2,19704.2
sailor_fde_c0,core_area_um2,64608.5
sailor_fde_c0,die_area_um2,66870.1
sailor_fde_c0,excepted_endpoints,336
sailor_fde_c0,exceptions,13
sailor_fde_c0,hold_slack_ns,0.001315
sailor_fde_c0,max_delays_ns,0.6944
sailor_fde_c0,period_ns,0.6944
sailor_fde_c0,power_mw,248.49
sailor_fde_c0,setup_slack_ns,0.022357
sailor_fde_c0,synth_cells,87723
sailor_fde_c0,timed_endpoints,113980
sailor_fde_c0,wire_length_um,1.11741e+06
