name,figure,value
exu_pipe,bench_alu_ops_per_cycle,8
exu_pipe,bench_window_end_ns,1377.21
exu_pipe,bench_window_start_ns,265.212
exu_pipe,cell_area_um2,3505.41
exu_pipe,core_area_um2,6387.21
exu_pipe,die_area_um2,6561
exu_pipe,excepted_endpoints,0
exu_pipe,exceptions,2
exu_pipe,hold_slack_ns,0.003733
exu_pipe,period_ns,1.111
exu_pipe,power_mw,14.9529
exu_pipe,setup_slack_ns,0.008126
exu_pipe,synth_cells,19896
exu_pipe,timed_endpoints,13758
exu_pipe,wire_length_um,176269
kudus_exu,bench_alu_ops_per_cycle,8
kudus_exu,bench_window_end_ns,1377.21
kudus_exu,bench_window_start_ns,265.212
kudus_exu,cell_area_um2,1835.97
kudus_exu,core_area_um2,72424.9
kudus_exu,die_area_um2,72424.9
kudus_exu,excepted_endpoints,4
kudus_exu,exceptions,8
kudus_exu,hold_slack_ns,0.004771
kudus_exu,max_delays_ns,0.4
kudus_exu,period_ns,1.111
kudus_exu,power_mw,151.499
kudus_exu,setup_slack_ns,0.004299
kudus_exu,synth_cells,3731
kudus_exu,timed_endpoints,21660
kudus_exu,wire_length_um,906220
