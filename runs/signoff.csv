name,figure,value
fsw,bench_backpressure_other_vc_frames_per_us,1.6
fsw,bench_frame_cycles,58.99
fsw,bench_idle_link_a_in_cycles,58.96
fsw,bench_idle_link_local_frames_per_us,1.65
fsw,bench_ingress_down_link_b_out_share,0.97
fsw,bench_ingress_no_credit_link_b_out_share,0.44
fsw,bench_local_egress_frames_per_us,2.53
fsw,bench_local_egress_words_per_cycle_vc0,0.81
fsw,bench_local_egress_words_per_cycle_vc1,0.76
fsw,bench_realign_to_far_end_cycles,1446.37
fsw,bench_realign_to_switch_cycles,777.37
fsw,bench_reinit_to_far_end_cycles,766.17
fsw,bench_reinit_to_switch_cycles,783.27
fsw,bench_single_vc_share_of_line,0.59
fsw,cell_area_um2,1.30139e+06
fsw,core_area_um2,4.22335e+06
fsw,die_area_um2,4.32843e+06
fsw,excepted_endpoints,780
fsw,exceptions,22
fsw,hold_slack_ns,0.044969
fsw,max_delays_ns,6
fsw,period_ns,8.695
fsw,power_mw,103.327
fsw,setup_slack_ns,1.44484
fsw,synth_cells,52990
fsw,timed_endpoints,69150
fsw,wire_length_um,6.23463e+06
fsw2,bench_answers_to_up_pairs,0
fsw2,bench_backpressure_other_vc_frames_per_us,1.6
fsw2,bench_far_realign_cycles,742.5
fsw2,bench_frame_cycles,58.97
fsw2,bench_healthy_gap_cycles,256.7
fsw2,bench_idle_link_a_in_cycles,58.97
fsw2,bench_idle_link_local_frames_per_us,1.65
fsw2,bench_ingress_down_link_b_out_share,0.97
fsw2,bench_ingress_no_credit_link_b_out_share,0.44
fsw2,bench_ingress_silent_a_link_b_out_share,1.1
fsw2,bench_ingress_silent_b_link_a_out_share,1.04
fsw2,bench_local_egress_frames_per_us,2.53
fsw2,bench_local_egress_words_per_cycle_vc0,0.78
fsw2,bench_local_egress_words_per_cycle_vc1,0.75
fsw2,bench_old_far_end_realign_cycles,1024
fsw2,bench_realign_cycles,797.68
fsw2,bench_realign_to_far_end_cycles,1440.85
fsw2,bench_realign_to_switch_cycles,766.64
fsw2,bench_reinit_to_far_end_cycles,764.33
fsw2,bench_reinit_to_switch_cycles,781.27
fsw2,bench_silent_detect_bound_cycles,1024.5
fsw2,bench_silent_detect_cycles,1024
fsw2,bench_single_vc_share_of_line,0.59
fsw2,bench_tx_rule_violations,0
fsw2,cell_area_um2,1.31497e+06
fsw2,core_area_um2,4.22335e+06
fsw2,die_area_um2,4.32843e+06
fsw2,excepted_endpoints,780
fsw2,exceptions,22
fsw2,hold_slack_ns,0.04149
fsw2,max_delays_ns,6
fsw2,period_ns,8.695
fsw2,power_mw,100.138
fsw2,setup_slack_ns,1.36562
fsw2,synth_cells,53214
fsw2,timed_endpoints,69462
fsw2,wire_length_um,6.18264e+06
fsw3,bench_align_release_control_drops,0
fsw3,bench_align_release_up_cycles,247.37
fsw3,bench_answers_to_up_pairs,0
fsw3,bench_backpressure_other_vc_frames_per_us,1.6
fsw3,bench_far_realign_cycles,717.65
fsw3,bench_frame_cycles,58.97
fsw3,bench_healthy_gap_cycles,256.7
fsw3,bench_hold_blocked_vc_frames,0
fsw3,bench_hold_drain_cycles,21.41
fsw3,bench_hold_drain_words,0
fsw3,bench_hold_frame_cycles,58.94
fsw3,bench_hold_frame_cycles_first,58.96
fsw3,bench_hold_frames_lost,0
fsw3,bench_hold_other_vc_share,0.58
fsw3,bench_hold_periodic_wait_cycles,8989.67
fsw3,bench_hold_up_cycles,1485
fsw3,bench_hold_up_cycles_r11,1320
fsw3,bench_idle_link_a_in_cycles,58.97
fsw3,bench_idle_link_local_frames_per_us,1.65
fsw3,bench_ingress_down_link_b_out_share,0.97
fsw3,bench_ingress_no_credit_link_b_out_share,0.44
fsw3,bench_ingress_silent_a_link_b_out_share,1.1
fsw3,bench_ingress_silent_b_link_a_out_share,1
fsw3,bench_local_egress_frames_per_us,2.53
fsw3,bench_local_egress_words_per_cycle_vc0,0.78
fsw3,bench_local_egress_words_per_cycle_vc1,0.75
fsw3,bench_old_far_end_realign_cycles,1024
fsw3,bench_quiet_reset_aligned_cycles,152
fsw3,bench_quiet_reset_extra_losses,0
fsw3,bench_quiet_reset_up_cycles,251
fsw3,bench_quiet_slip_aligned_cycles,156
fsw3,bench_quiet_slip_extra_losses,0
fsw3,bench_quiet_slip_up_cycles,255
fsw3,bench_realign_cycles,797.22
fsw3,bench_realign_to_far_end_cycles,1440.85
fsw3,bench_realign_to_switch_cycles,766.64
fsw3,bench_reinit_to_far_end_cycles,764.33
fsw3,bench_reinit_to_switch_cycles,781.27
fsw3,bench_silent_detect_bound_cycles,1023.58
fsw3,bench_silent_detect_cycles,1024
fsw3,bench_single_vc_share_of_line,0.59
fsw3,bench_tx_rule_violations,0
fsw3,cell_area_um2,1.3483e+06
fsw3,core_area_um2,4.22335e+06
fsw3,die_area_um2,4.32843e+06
fsw3,excepted_endpoints,790
fsw3,exceptions,22
fsw3,hold_slack_ns,0.012663
fsw3,max_delays_ns,6
fsw3,period_ns,8.695
fsw3,power_mw,60.6722
fsw3,setup_slack_ns,1.23934
fsw3,synth_cells,53524
fsw3,timed_endpoints,70134
fsw3,wire_length_um,6.42006e+06
fsw_eco1,bench_backpressure_other_vc_frames_per_us,1.6
fsw_eco1,bench_frame_cycles,58.99
fsw_eco1,bench_healthy_gap_cycles,256.7
fsw_eco1,bench_idle_link_a_in_cycles,58.96
fsw_eco1,bench_idle_link_local_frames_per_us,1.65
fsw_eco1,bench_ingress_down_link_b_out_share,0.97
fsw_eco1,bench_ingress_no_credit_link_b_out_share,0.44
fsw_eco1,bench_ingress_silent_a_link_b_out_share,1.1
fsw_eco1,bench_ingress_silent_b_link_a_out_share,1.02
fsw_eco1,bench_local_egress_frames_per_us,2.53
fsw_eco1,bench_local_egress_words_per_cycle_vc0,0.81
fsw_eco1,bench_local_egress_words_per_cycle_vc1,0.76
fsw_eco1,bench_realign_to_far_end_cycles,1446.37
fsw_eco1,bench_realign_to_switch_cycles,777.37
fsw_eco1,bench_reinit_to_far_end_cycles,766.17
fsw_eco1,bench_reinit_to_switch_cycles,783.27
fsw_eco1,bench_silent_detect_bound_cycles,1024.5
fsw_eco1,bench_silent_detect_cycles,1024
fsw_eco1,bench_single_vc_share_of_line,0.59
fsw_eco1,cell_area_um2,1.30365e+06
fsw_eco1,core_area_um2,4.22335e+06
fsw_eco1,die_area_um2,4.32843e+06
fsw_eco1,excepted_endpoints,780
fsw_eco1,exceptions,22
fsw_eco1,hold_slack_ns,0.048142
fsw_eco1,max_delays_ns,6
fsw_eco1,period_ns,8.695
fsw_eco1,power_mw,103.224
fsw_eco1,setup_slack_ns,1.44484
fsw_eco1,synth_cells,53064
fsw_eco1,timed_endpoints,69270
fsw_eco1,wire_length_um,6.26375e+06
fsw_eco2,bench_answers_to_up_pairs,0
fsw_eco2,bench_backpressure_other_vc_frames_per_us,1.6
fsw_eco2,bench_far_realign_cycles,742.5
fsw_eco2,bench_frame_cycles,58.97
fsw_eco2,bench_healthy_gap_cycles,256.7
fsw_eco2,bench_idle_link_a_in_cycles,58.97
fsw_eco2,bench_idle_link_local_frames_per_us,1.65
fsw_eco2,bench_ingress_down_link_b_out_share,0.97
fsw_eco2,bench_ingress_no_credit_link_b_out_share,0.44
fsw_eco2,bench_ingress_silent_a_link_b_out_share,1.1
fsw_eco2,bench_ingress_silent_b_link_a_out_share,1.04
fsw_eco2,bench_local_egress_frames_per_us,2.53
fsw_eco2,bench_local_egress_words_per_cycle_vc0,0.78
fsw_eco2,bench_local_egress_words_per_cycle_vc1,0.75
fsw_eco2,bench_old_far_end_realign_cycles,1024
fsw_eco2,bench_realign_cycles,797.68
fsw_eco2,bench_realign_to_far_end_cycles,1440.85
fsw_eco2,bench_realign_to_switch_cycles,766.64
fsw_eco2,bench_reinit_to_far_end_cycles,764.33
fsw_eco2,bench_reinit_to_switch_cycles,781.27
fsw_eco2,bench_silent_detect_bound_cycles,1024.5
fsw_eco2,bench_silent_detect_cycles,1024
fsw_eco2,bench_single_vc_share_of_line,0.59
fsw_eco2,bench_tx_rule_violations,0
fsw_eco2,cell_area_um2,1.31745e+06
fsw_eco2,core_area_um2,4.22335e+06
fsw_eco2,die_area_um2,4.32843e+06
fsw_eco2,excepted_endpoints,780
fsw_eco2,exceptions,22
fsw_eco2,hold_slack_ns,0.051575
fsw_eco2,max_delays_ns,6
fsw_eco2,period_ns,8.695
fsw_eco2,power_mw,104.425
fsw_eco2,setup_slack_ns,0.785277
fsw_eco2,synth_cells,53214
fsw_eco2,timed_endpoints,69462
fsw_eco2,wire_length_um,7.11401e+06
fsw_eco3,bench_answers_to_up_pairs,0
fsw_eco3,bench_backpressure_other_vc_frames_per_us,1.6
fsw_eco3,bench_far_realign_cycles,742.5
fsw_eco3,bench_frame_cycles,58.97
fsw_eco3,bench_healthy_gap_cycles,256.7
fsw_eco3,bench_hold_blocked_vc_frames,0
fsw_eco3,bench_hold_drain_cycles,21.41
fsw_eco3,bench_hold_drain_words,0
fsw_eco3,bench_hold_frame_cycles,58.94
fsw_eco3,bench_hold_frame_cycles_first,58.96
fsw_eco3,bench_hold_frames_lost,0
fsw_eco3,bench_hold_other_vc_share,0.58
fsw_eco3,bench_hold_periodic_wait_cycles,8989.67
fsw_eco3,bench_hold_up_cycles,1452
fsw_eco3,bench_hold_up_cycles_r11,1320
fsw_eco3,bench_idle_link_a_in_cycles,58.97
fsw_eco3,bench_idle_link_local_frames_per_us,1.65
fsw_eco3,bench_ingress_down_link_b_out_share,0.97
fsw_eco3,bench_ingress_no_credit_link_b_out_share,0.44
fsw_eco3,bench_ingress_silent_a_link_b_out_share,1.1
fsw_eco3,bench_ingress_silent_b_link_a_out_share,1.04
fsw_eco3,bench_local_egress_frames_per_us,2.53
fsw_eco3,bench_local_egress_words_per_cycle_vc0,0.78
fsw_eco3,bench_local_egress_words_per_cycle_vc1,0.75
fsw_eco3,bench_old_far_end_realign_cycles,1024
fsw_eco3,bench_realign_cycles,797.68
fsw_eco3,bench_realign_to_far_end_cycles,1440.85
fsw_eco3,bench_realign_to_switch_cycles,766.64
fsw_eco3,bench_reinit_to_far_end_cycles,764.33
fsw_eco3,bench_reinit_to_switch_cycles,781.27
fsw_eco3,bench_silent_detect_bound_cycles,1024.5
fsw_eco3,bench_silent_detect_cycles,1024
fsw_eco3,bench_single_vc_share_of_line,0.59
fsw_eco3,bench_tx_rule_violations,0
fsw_eco3,cell_area_um2,1.31497e+06
fsw_eco3,core_area_um2,4.22335e+06
fsw_eco3,die_area_um2,4.32843e+06
fsw_eco3,excepted_endpoints,780
fsw_eco3,exceptions,22
fsw_eco3,hold_slack_ns,0.041486
fsw_eco3,max_delays_ns,6
fsw_eco3,period_ns,8.695
fsw_eco3,power_mw,100.168
fsw_eco3,setup_slack_ns,1.36559
fsw_eco3,synth_cells,53298
fsw_eco3,timed_endpoints,69474
fsw_eco3,wire_length_um,6.19531e+06
