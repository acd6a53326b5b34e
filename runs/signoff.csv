name,figure,value
vpc_top,bench_triangle_rate_permille,1000
vpc_top,bench_vertex_rate_permille,1000
vpc_top,cell_area_um2,7796.13
vpc_top,core_area_um2,27493
vpc_top,die_area_um2,28234.3
vpc_top,excepted_endpoints,972
vpc_top,exceptions,12
vpc_top,hold_slack_ns,0.003711
vpc_top,max_delays_ns,0.938
vpc_top,period_ns,0.938
vpc_top,power_mw,56.936
vpc_top,setup_slack_ns,0.030937
vpc_top,synth_cells,38147
vpc_top,timed_endpoints,46168
vpc_top,wire_length_um,419746
