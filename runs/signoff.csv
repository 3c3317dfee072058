name,figure,value
fsw,bench_backpressure_other_vc_frames_per_us,1.6
fsw,bench_frame_cycles,58.99
fsw,bench_idle_link_a_in_cycles,58.96
fsw,bench_idle_link_local_frames_per_us,1.7
fsw,bench_local_egress_frames_per_us,2.53
fsw,bench_single_vc_share_of_line,0.63
fsw,cell_area_um2,1.27779e+06
fsw,core_area_um2,4.22335e+06
fsw,die_area_um2,4.32843e+06
fsw,excepted_endpoints,780
fsw,exceptions,22
fsw,hold_slack_ns,0.030191
fsw,max_delays_ns,6
fsw,period_ns,8.695
fsw,power_mw,100.51
fsw,setup_slack_ns,1.33257
fsw,synth_cells,52556
fsw,timed_endpoints,68630
fsw,wire_length_um,6.0862e+06
