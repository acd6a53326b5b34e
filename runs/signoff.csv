name,figure,value
vpc_top,bench_triangle_rate_permille,1000
vpc_top,bench_vertex_rate_permille,1000
vpc_top,cell_area_um2,7792.76
vpc_top,core_area_um2,27493
vpc_top,die_area_um2,28234.3
vpc_top,excepted_endpoints,974
vpc_top,exceptions,12
vpc_top,hold_slack_ns,0.002409
vpc_top,max_delays_ns,0.938
vpc_top,period_ns,0.938
vpc_top,power_mw,56.7055
vpc_top,setup_slack_ns,0.035394
vpc_top,synth_cells,37885
vpc_top,timed_endpoints,46216
vpc_top,wire_length_um,410292
vpc_top_1200,bench_triangle_rate_permille,1000
vpc_top_1200,bench_vertex_rate_permille,1000
vpc_top_1200,cell_area_um2,7620.48
vpc_top_1200,core_area_um2,27493
vpc_top_1200,die_area_um2,28234.3
vpc_top_1200,excepted_endpoints,974
vpc_top_1200,exceptions,12
vpc_top_1200,hold_slack_ns,0.006049
vpc_top_1200,max_delays_ns,0.833
vpc_top_1200,period_ns,0.833
vpc_top_1200,power_mw,60.5525
vpc_top_1200,setup_slack_ns,0.020952
vpc_top_1200,synth_cells,37885
vpc_top_1200,timed_endpoints,46216
vpc_top_1200,wire_length_um,413665
vpc_top_1200_small_cull,bench_triangle_rate_permille,1000
vpc_top_1200_small_cull,bench_vertex_rate_permille,1000
vpc_top_1200_small_cull,cell_area_um2,7717.35
vpc_top_1200_small_cull,core_area_um2,27493
vpc_top_1200_small_cull,die_area_um2,28234.3
vpc_top_1200_small_cull,excepted_endpoints,972
vpc_top_1200_small_cull,exceptions,12
vpc_top_1200_small_cull,hold_slack_ns,0.007454
vpc_top_1200_small_cull,max_delays_ns,0.833
vpc_top_1200_small_cull,period_ns,0.833
vpc_top_1200_small_cull,power_mw,61.1239
vpc_top_1200_small_cull,setup_slack_ns,0.026646
vpc_top_1200_small_cull,synth_cells,37382
vpc_top_1200_small_cull,timed_endpoints,46208
vpc_top_1200_small_cull,wire_length_um,420763
vpc_top_compact,bench_triangle_rate_permille,1000
vpc_top_compact,bench_vertex_rate_permille,1000
vpc_top_compact,cell_area_um2,7655.21
vpc_top_compact,core_area_um2,21919
vpc_top_compact,die_area_um2,22581.5
vpc_top_compact,excepted_endpoints,974
vpc_top_compact,exceptions,12
vpc_top_compact,hold_slack_ns,0.007806
vpc_top_compact,max_delays_ns,0.938
vpc_top_compact,period_ns,0.938
vpc_top_compact,power_mw,56.3426
vpc_top_compact,setup_slack_ns,0.028757
vpc_top_compact,synth_cells,37885
vpc_top_compact,timed_endpoints,46216
vpc_top_compact,wire_length_um,400049
vpc_top_grid,bench_triangle_rate_permille,1000
vpc_top_grid,bench_vertex_rate_permille,1000
vpc_top_grid,cell_area_um2,7796.13
vpc_top_grid,core_area_um2,27493
vpc_top_grid,die_area_um2,28234.3
vpc_top_grid,excepted_endpoints,972
vpc_top_grid,exceptions,12
vpc_top_grid,hold_slack_ns,0.00541
vpc_top_grid,max_delays_ns,0.938
vpc_top_grid,period_ns,0.938
vpc_top_grid,power_mw,56.9335
vpc_top_grid,setup_slack_ns,0.030889
vpc_top_grid,synth_cells,38147
vpc_top_grid,timed_endpoints,46168
vpc_top_grid,wire_length_um,419864
vpc_top_small_cull,bench_triangle_rate_permille,1000
vpc_top_small_cull,bench_vertex_rate_permille,1000
vpc_top_small_cull,cell_area_um2,7857.31
vpc_top_small_cull,core_area_um2,27493
vpc_top_small_cull,die_area_um2,28234.3
vpc_top_small_cull,excepted_endpoints,972
vpc_top_small_cull,exceptions,12
vpc_top_small_cull,hold_slack_ns,0.004798
vpc_top_small_cull,max_delays_ns,0.938
vpc_top_small_cull,period_ns,0.938
vpc_top_small_cull,power_mw,57.0314
vpc_top_small_cull,setup_slack_ns,0.036272
vpc_top_small_cull,synth_cells,37382
vpc_top_small_cull,timed_endpoints,46208
vpc_top_small_cull,wire_length_um,423209
