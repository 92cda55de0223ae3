name,figure,value
upw_group,bench_egress_beats_per_cycle,1
upw_group,bench_revision_a_egress_beats_per_cycle,1
upw_group,bench_revision_a_in_tready_low_fraction,0.1338
upw_group,bench_revision_a_in_tready_low_longest_cycles,1
upw_group,cell_area_um2,2754.09
upw_group,core_area_um2,15383.9
upw_group,die_area_um2,15465.1
upw_group,excepted_endpoints,0
upw_group,exceptions,2
upw_group,hold_slack_ns,0.00212
upw_group,period_ns,1.0666
upw_group,power_mw,38.7698
upw_group,setup_slack_ns,0.005331
upw_group,synth_cells,14767
upw_group,timed_endpoints,15894
upw_group,wire_length_um,170619
upw_group_revb,bench_egress_beats_per_cycle,1
upw_group_revb,bench_revision_b_egress_beats_per_cycle,1
upw_group_revb,bench_revision_b_in_tready_low_fraction,0.125
upw_group_revb,bench_revision_b_in_tready_low_longest_cycles,1
upw_group_revb,cell_area_um2,2756.41
upw_group_revb,core_area_um2,15383.9
upw_group_revb,die_area_um2,15465.1
upw_group_revb,excepted_endpoints,0
upw_group_revb,exceptions,2
upw_group_revb,hold_slack_ns,0.002089
upw_group_revb,period_ns,1.0666
upw_group_revb,power_mw,38.7742
upw_group_revb,setup_slack_ns,0.005835
upw_group_revb,synth_cells,14904
upw_group_revb,timed_endpoints,15906
upw_group_revb,wire_length_um,170366
upw_packetizer,bench_egress_beats_per_cycle,1
upw_packetizer,bench_revision_a_egress_beats_per_cycle,1
upw_packetizer,bench_revision_a_in_tready_low_fraction,0.1338
upw_packetizer,bench_revision_a_in_tready_low_longest_cycles,1
upw_packetizer,cell_area_um2,6986.42
upw_packetizer,core_area_um2,12256.5
upw_packetizer,die_area_um2,12322.8
upw_packetizer,excepted_endpoints,0
upw_packetizer,exceptions,2
upw_packetizer,hold_slack_ns,0.002003
upw_packetizer,period_ns,1.0666
upw_packetizer,power_mw,13.0919
upw_packetizer,setup_slack_ns,0.008305
upw_packetizer,synth_cells,44489
upw_packetizer,timed_endpoints,38738
upw_packetizer,wire_length_um,311225
upw_top,bench_egress_beats_per_cycle,1
upw_top,bench_revision_a_egress_beats_per_cycle,1
upw_top,bench_revision_a_in_tready_low_fraction,0.1338
upw_top,bench_revision_a_in_tready_low_longest_cycles,1
upw_top,cell_area_um2,3475.92
upw_top,core_area_um2,105588
upw_top,die_area_um2,105837
upw_top,excepted_endpoints,370
upw_top,exceptions,18
upw_top,hold_slack_ns,0.004781
upw_top,max_delays_ns,11.0666
upw_top,period_ns,1.0666
upw_top,power_mw,177.537
upw_top,setup_slack_ns,0.012584
upw_top,synth_cells,12263
upw_top,timed_endpoints,22940
upw_top,wire_length_um,300175
