name,figure,value
shader_slice,bench_cycles_per_quad,31.75
shader_slice,bench_dependent_issue_cycles,8
shader_slice,bench_lanes,2
shader_slice,cell_area_um2,8643.69
shader_slice,core_area_um2,22143.4
shader_slice,cycles_per_quad_at_4_lanes,15.875
shader_slice,die_area_um2,23474.2
shader_slice,excepted_endpoints,192
shader_slice,exceptions,7
shader_slice,hold_slack_ns,0.010021
shader_slice,max_delays_ns,1.25
shader_slice,period_ns,1.25
shader_slice,power_mw,69.9608
shader_slice,setup_slack_ns,0.074077
shader_slice,synth_cells,40721
shader_slice,timed_endpoints,68677
shader_slice,wire_length_um,401555
shader_slice_eco1,bench_cycles_per_quad,31.75
shader_slice_eco1,bench_dependent_issue_cycles,8
shader_slice_eco1,bench_lanes,2
shader_slice_eco1,bench_ring_stage_cycles,1
shader_slice_eco1,cell_area_um2,8643.69
shader_slice_eco1,core_area_um2,22143.4
shader_slice_eco1,cycles_per_quad_at_4_lanes,15.875
shader_slice_eco1,die_area_um2,23474.2
shader_slice_eco1,excepted_endpoints,192
shader_slice_eco1,exceptions,7
shader_slice_eco1,hold_slack_ns,0.010021
shader_slice_eco1,max_delays_ns,1.25
shader_slice_eco1,period_ns,1.25
shader_slice_eco1,power_mw,69.9714
shader_slice_eco1,setup_slack_ns,0.074077
shader_slice_eco1,synth_cells,40504
shader_slice_eco1,timed_endpoints,68677
shader_slice_eco1,wire_length_um,404300
shader_slice_x4,bench_cycles_per_quad,15.81
shader_slice_x4,bench_dependent_issue_cycles,7
shader_slice_x4,bench_lanes,4
shader_slice_x4,cell_area_um2,11628.3
shader_slice_x4,core_area_um2,24568.3
shader_slice_x4,cycles_per_quad_at_4_lanes,15.81
shader_slice_x4,die_area_um2,25969.2
shader_slice_x4,excepted_endpoints,192
shader_slice_x4,exceptions,7
shader_slice_x4,hold_slack_ns,0.010012
shader_slice_x4,max_delays_ns,1.25
shader_slice_x4,period_ns,1.25
shader_slice_x4,power_mw,76.4561
shader_slice_x4,setup_slack_ns,0.082782
shader_slice_x4,synth_cells,55403
shader_slice_x4,timed_endpoints,90328
shader_slice_x4,wire_length_um,533120
shader_slice_x4_1ghz,bench_cycles_per_quad,15.81
shader_slice_x4_1ghz,bench_dependent_issue_cycles,7
shader_slice_x4_1ghz,bench_lanes,4
shader_slice_x4_1ghz,bench_ring_stage_cycles,1
shader_slice_x4_1ghz,cell_area_um2,12021.9
shader_slice_x4_1ghz,core_area_um2,24568.3
shader_slice_x4_1ghz,cycles_per_quad_at_4_lanes,15.81
shader_slice_x4_1ghz,die_area_um2,25969.2
shader_slice_x4_1ghz,excepted_endpoints,192
shader_slice_x4_1ghz,exceptions,7
shader_slice_x4_1ghz,hold_slack_ns,0.009452
shader_slice_x4_1ghz,max_delays_ns,2.25
shader_slice_x4_1ghz,period_ns,1
shader_slice_x4_1ghz,power_mw,95.6994
shader_slice_x4_1ghz,setup_slack_ns,0.069573
shader_slice_x4_1ghz,synth_cells,59393
shader_slice_x4_1ghz,timed_endpoints,91677
shader_slice_x4_1ghz,wire_length_um,556513
shader_slice_x4_compact,bench_cycles_per_quad,15.81
shader_slice_x4_compact,bench_dependent_issue_cycles,7
shader_slice_x4_compact,bench_lanes,4
shader_slice_x4_compact,bench_ring_stage_cycles,1
shader_slice_x4_compact,cell_area_um2,11290.8
shader_slice_x4_compact,core_area_um2,22143.4
shader_slice_x4_compact,cycles_per_quad_at_4_lanes,15.81
shader_slice_x4_compact,die_area_um2,23474.2
shader_slice_x4_compact,excepted_endpoints,192
shader_slice_x4_compact,exceptions,7
shader_slice_x4_compact,hold_slack_ns,0.010317
shader_slice_x4_compact,max_delays_ns,1.25
shader_slice_x4_compact,period_ns,1.25
shader_slice_x4_compact,power_mw,75.1382
shader_slice_x4_compact,setup_slack_ns,0.087328
shader_slice_x4_compact,synth_cells,55420
shader_slice_x4_compact,timed_endpoints,90094
shader_slice_x4_compact,wire_length_um,521990
shader_slice_x4_eco1,bench_cycles_per_quad,15.81
shader_slice_x4_eco1,bench_dependent_issue_cycles,7
shader_slice_x4_eco1,bench_lanes,4
shader_slice_x4_eco1,bench_ring_stage_cycles,1
shader_slice_x4_eco1,cell_area_um2,11628.3
shader_slice_x4_eco1,core_area_um2,24568.3
shader_slice_x4_eco1,cycles_per_quad_at_4_lanes,15.81
shader_slice_x4_eco1,die_area_um2,25969.2
shader_slice_x4_eco1,excepted_endpoints,192
shader_slice_x4_eco1,exceptions,7
shader_slice_x4_eco1,hold_slack_ns,0.010012
shader_slice_x4_eco1,max_delays_ns,1.25
shader_slice_x4_eco1,period_ns,1.25
shader_slice_x4_eco1,power_mw,76.4696
shader_slice_x4_eco1,setup_slack_ns,0.082782
shader_slice_x4_eco1,synth_cells,55333
shader_slice_x4_eco1,timed_endpoints,90328
shader_slice_x4_eco1,wire_length_um,535824
