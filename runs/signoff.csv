name,figure,value
shader_slice,bench_cycles_per_quad,31.75
shader_slice,bench_dependent_issue_cycles,8
shader_slice,bench_lanes,2
shader_slice,cell_area_um2,8583.19
shader_slice,core_area_um2,22143.4
shader_slice,cycles_per_quad_at_4_lanes,15.875
shader_slice,die_area_um2,23474.2
shader_slice,excepted_endpoints,192
shader_slice,exceptions,7
shader_slice,hold_slack_ns,0.009752
shader_slice,max_delays_ns,1.25
shader_slice,period_ns,1.25
shader_slice,power_mw,69.8981
shader_slice,setup_slack_ns,0.050847
shader_slice,synth_cells,40657
shader_slice,timed_endpoints,68677
shader_slice,wire_length_um,396785
shader_slice_eco1,bench_cycles_per_quad,31.75
shader_slice_eco1,bench_dependent_issue_cycles,8
shader_slice_eco1,bench_lanes,2
shader_slice_eco1,bench_ring_stage_cycles,1
shader_slice_eco1,cell_area_um2,8583.19
shader_slice_eco1,core_area_um2,22143.4
shader_slice_eco1,cycles_per_quad_at_4_lanes,15.875
shader_slice_eco1,die_area_um2,23474.2
shader_slice_eco1,excepted_endpoints,192
shader_slice_eco1,exceptions,7
shader_slice_eco1,hold_slack_ns,0.009752
shader_slice_eco1,max_delays_ns,1.25
shader_slice_eco1,period_ns,1.25
shader_slice_eco1,power_mw,69.9079
shader_slice_eco1,setup_slack_ns,0.050696
shader_slice_eco1,synth_cells,40327
shader_slice_eco1,timed_endpoints,68677
shader_slice_eco1,wire_length_um,399343
shader_slice_x4,bench_cycles_per_quad,15.81
shader_slice_x4,bench_dependent_issue_cycles,7
shader_slice_x4,bench_lanes,4
shader_slice_x4,cell_area_um2,11335.4
shader_slice_x4,core_area_um2,24568.3
shader_slice_x4,cycles_per_quad_at_4_lanes,15.81
shader_slice_x4,die_area_um2,25969.2
shader_slice_x4,excepted_endpoints,192
shader_slice_x4,exceptions,7
shader_slice_x4,hold_slack_ns,0.009305
shader_slice_x4,max_delays_ns,1.25
shader_slice_x4,period_ns,1.25
shader_slice_x4,power_mw,75.2701
shader_slice_x4,setup_slack_ns,0.07621
shader_slice_x4,synth_cells,55542
shader_slice_x4,timed_endpoints,90340
shader_slice_x4,wire_length_um,526247
shader_slice_x4_1ghz,bench_cycles_per_quad,15.81
shader_slice_x4_1ghz,bench_dependent_issue_cycles,7
shader_slice_x4_1ghz,bench_lanes,4
shader_slice_x4_1ghz,bench_ring_stage_cycles,1
shader_slice_x4_1ghz,cell_area_um2,11841.5
shader_slice_x4_1ghz,core_area_um2,24568.3
shader_slice_x4_1ghz,cycles_per_quad_at_4_lanes,15.81
shader_slice_x4_1ghz,die_area_um2,25969.2
shader_slice_x4_1ghz,excepted_endpoints,192
shader_slice_x4_1ghz,exceptions,7
shader_slice_x4_1ghz,hold_slack_ns,0.010381
shader_slice_x4_1ghz,max_delays_ns,2.25
shader_slice_x4_1ghz,period_ns,1
shader_slice_x4_1ghz,power_mw,95.3858
shader_slice_x4_1ghz,setup_slack_ns,0.070655
shader_slice_x4_1ghz,synth_cells,59256
shader_slice_x4_1ghz,timed_endpoints,91653
shader_slice_x4_1ghz,wire_length_um,563225
shader_slice_x4_compact,bench_cycles_per_quad,15.81
shader_slice_x4_compact,bench_dependent_issue_cycles,7
shader_slice_x4_compact,bench_lanes,4
shader_slice_x4_compact,bench_ring_stage_cycles,1
shader_slice_x4_compact,cell_area_um2,11299.4
shader_slice_x4_compact,core_area_um2,22143.4
shader_slice_x4_compact,cycles_per_quad_at_4_lanes,15.81
shader_slice_x4_compact,die_area_um2,23474.2
shader_slice_x4_compact,excepted_endpoints,192
shader_slice_x4_compact,exceptions,7
shader_slice_x4_compact,hold_slack_ns,0.010376
shader_slice_x4_compact,max_delays_ns,1.25
shader_slice_x4_compact,period_ns,1.25
shader_slice_x4_compact,power_mw,75.2908
shader_slice_x4_compact,setup_slack_ns,0.077757
shader_slice_x4_compact,synth_cells,55550
shader_slice_x4_compact,timed_endpoints,90055
shader_slice_x4_compact,wire_length_um,517541
shader_slice_x4_eco1,bench_cycles_per_quad,15.81
shader_slice_x4_eco1,bench_dependent_issue_cycles,7
shader_slice_x4_eco1,bench_lanes,4
shader_slice_x4_eco1,bench_ring_stage_cycles,1
shader_slice_x4_eco1,cell_area_um2,11335.4
shader_slice_x4_eco1,core_area_um2,24568.3
shader_slice_x4_eco1,cycles_per_quad_at_4_lanes,15.81
shader_slice_x4_eco1,die_area_um2,25969.2
shader_slice_x4_eco1,excepted_endpoints,192
shader_slice_x4_eco1,exceptions,7
shader_slice_x4_eco1,hold_slack_ns,0.009305
shader_slice_x4_eco1,max_delays_ns,1.25
shader_slice_x4_eco1,period_ns,1.25
shader_slice_x4_eco1,power_mw,75.2838
shader_slice_x4_eco1,setup_slack_ns,0.07621
shader_slice_x4_eco1,synth_cells,55238
shader_slice_x4_eco1,timed_endpoints,90340
shader_slice_x4_eco1,wire_length_um,529155
