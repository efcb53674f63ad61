name,figure,value
swc_port,bench_cycles,8573
swc_port,bench_line_rate_pct,96.8
swc_port,bench_line_rate_pct_120ns,94.2
swc_port,bench_skid_max,8
swc_port,cell_area_um2,7241.77
swc_port,core_area_um2,11316.4
swc_port,die_area_um2,11827.3
swc_port,excepted_endpoints,3332
swc_port,exceptions,16
swc_port,hold_slack_ns,0.004575
swc_port,max_delays_ns,1
swc_port,period_ns,1.25
swc_port,power_mw,10.9844
swc_port,setup_slack_ns,0.160325
swc_port,synth_cells,33802
swc_port,timed_endpoints,47278
swc_port,wire_length_um,230901
swc_top,bench_cycles,8573
swc_top,bench_line_rate_pct,96.8
swc_top,bench_line_rate_pct_120ns,94.2
swc_top,bench_skid_max,8
swc_top,bench_stage_max,12
swc_top,cell_area_um2,16081.5
swc_top,core_area_um2,172609
swc_top,die_area_um2,172609
swc_top,excepted_endpoints,560
swc_top,exceptions,20
swc_top,hold_slack_ns,0.001618
swc_top,max_delays_ns,1
swc_top,period_ns,1.25
swc_top,power_mw,137.523
swc_top,setup_slack_ns,0.033993
swc_top,synth_cells,72445
swc_top,timed_endpoints,97238
swc_top,wire_length_um,1.44371e+06
