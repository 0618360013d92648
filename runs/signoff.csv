name,figure,value
sailor_fde,bench_cycles,317766
sailor_fde,bench_descriptor_interval,80
sailor_fde,bench_frame_gap,7626
sailor_fde,cell_area_um2,19480.5
sailor_fde,core_area_um2,64575.6
sailor_fde,die_area_um2,66835.4
sailor_fde,excepted_endpoints,336
sailor_fde,exceptions,13
sailor_fde,hold_slack_ns,0.006503
sailor_fde,max_delays_ns,0.6944
sailor_fde,period_ns,0.6944
sailor_fde,power_mw,247.375
sailor_fde,setup_slack_ns,0.036238
sailor_fde,synth_cells,86670
sailor_fde,timed_endpoints,113312
sailor_fde,wire_length_um,1.07436e+06
