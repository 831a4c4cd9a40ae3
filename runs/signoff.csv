name,figure,value
secchiara_dmc,bench_read_gbps,25.6
secchiara_dmc,bench_window_end_ns,4788.8
secchiara_dmc,bench_window_start_ns,1038.8
secchiara_dmc,bench_write_gbps,25.6
secchiara_dmc,cell_area_um2,13760.9
secchiara_dmc,core_area_um2,32895.7
secchiara_dmc,die_area_um2,34723.4
secchiara_dmc,excepted_endpoints,12
secchiara_dmc,exceptions,8
secchiara_dmc,hold_slack_ns,0.004067
secchiara_dmc,max_delays_ns,3.75
secchiara_dmc,period_ns,1.25
secchiara_dmc,power_mw,155.974
secchiara_dmc,setup_slack_ns,0.050637
secchiara_dmc,synth_cells,72033
secchiara_dmc,timed_endpoints,83928
secchiara_dmc,wire_length_um,996029
secchiara_dmc-1.3,bench_read_gbps,25.6
secchiara_dmc-1.3,bench_window_end_ns,4788.8
secchiara_dmc-1.3,bench_window_start_ns,1038.8
secchiara_dmc-1.3,bench_write_gbps,25.6
secchiara_dmc-1.3,cell_area_um2,14708
secchiara_dmc-1.3,core_area_um2,32895.7
secchiara_dmc-1.3,die_area_um2,34723.4
secchiara_dmc-1.3,excepted_endpoints,12
secchiara_dmc-1.3,exceptions,8
secchiara_dmc-1.3,hold_slack_ns,0.010385
secchiara_dmc-1.3,max_delays_ns,3.75
secchiara_dmc-1.3,period_ns,1.25
secchiara_dmc-1.3,power_mw,156.756
secchiara_dmc-1.3,setup_slack_ns,0.069634
secchiara_dmc-1.3,synth_cells,74503
secchiara_dmc-1.3,timed_endpoints,88620
secchiara_dmc-1.3,wire_length_um,1.04825e+06
secchiara_dmc-eco,bench_read_gbps,25.6
secchiara_dmc-eco,bench_window_end_ns,4788.8
secchiara_dmc-eco,bench_window_start_ns,1038.8
secchiara_dmc-eco,bench_write_gbps,25.6
secchiara_dmc-eco,cell_area_um2,13764.1
secchiara_dmc-eco,core_area_um2,32895.7
secchiara_dmc-eco,die_area_um2,34723.4
secchiara_dmc-eco,excepted_endpoints,12
secchiara_dmc-eco,exceptions,8
secchiara_dmc-eco,hold_slack_ns,0.004067
secchiara_dmc-eco,max_delays_ns,3.75
secchiara_dmc-eco,period_ns,1.25
secchiara_dmc-eco,power_mw,155.979
secchiara_dmc-eco,setup_slack_ns,0.041693
secchiara_dmc-eco,synth_cells,72550
secchiara_dmc-eco,timed_endpoints,83940
secchiara_dmc-eco,wire_length_um,996670
secchiara_dmc-spares,bench_read_gbps,25.6
secchiara_dmc-spares,bench_window_end_ns,4788.8
secchiara_dmc-spares,bench_window_start_ns,1038.8
secchiara_dmc-spares,bench_write_gbps,25.6
secchiara_dmc-spares,cell_area_um2,14008.7
secchiara_dmc-spares,core_area_um2,32895.7
secchiara_dmc-spares,die_area_um2,34723.4
secchiara_dmc-spares,excepted_endpoints,12
secchiara_dmc-spares,exceptions,8
secchiara_dmc-spares,hold_slack_ns,0.009878
secchiara_dmc-spares,max_delays_ns,3.75
secchiara_dmc-spares,period_ns,1.25
secchiara_dmc-spares,power_mw,156.17
secchiara_dmc-spares,setup_slack_ns,0.04052
secchiara_dmc-spares,synth_cells,72550
secchiara_dmc-spares,timed_endpoints,83940
secchiara_dmc-spares,wire_length_um,998758
