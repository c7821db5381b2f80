name,figure,value
egress_merger,bench_activity_from_ns,842
egress_merger,bench_activity_to_ns,2018
egress_merger,bench_cycles_per_cell,2
egress_merger,bench_due_to_beat_cycles,9
egress_merger,bench_grant_to_offer_cycles,8
egress_merger,cell_area_um2,6599.97
egress_merger,core_area_um2,269579
egress_merger,die_area_um2,269814
egress_merger,excepted_endpoints,248
egress_merger,exceptions,11
egress_merger,hold_slack_ns,0.004787
egress_merger,max_delays_ns,55.88
egress_merger,multicycles,3
egress_merger,period_ns,1.176
egress_merger,power_mw,300.222
egress_merger,setup_slack_ns,0.029233
egress_merger,synth_cells,21369
egress_merger,timed_endpoints,37491
egress_merger,wire_length_um,899621
link_slice,bench_activity_from_ns,842
link_slice,bench_activity_to_ns,2018
link_slice,bench_cycles_per_cell,2
link_slice,bench_due_to_beat_cycles,9
link_slice,bench_grant_to_offer_cycles,8
link_slice,cell_area_um2,7622.57
link_slice,core_area_um2,18639.1
link_slice,die_area_um2,18639.1
link_slice,excepted_endpoints,0
link_slice,exceptions,3
link_slice,hold_slack_ns,0.008861
link_slice,period_ns,1.176
link_slice,power_mw,35.2909
link_slice,setup_slack_ns,0.042707
link_slice,synth_cells,39135
link_slice,timed_endpoints,54683
link_slice,wire_length_um,402705
