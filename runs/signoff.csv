name,figure,value
okenite,bench_blit_cycles,1946
okenite,bench_busy_line_end_ns,1.53699e+06
okenite,bench_busy_line_start_ns,1.50736e+06
okenite,bench_cold_line_end_ns,1.21106e+06
okenite,bench_cold_line_start_ns,1.18144e+06
okenite,cell_area_um2,1.58368e+06
okenite,core_area_um2,5.01187e+06
okenite,die_area_um2,9e+06
okenite,excepted_endpoints,20216
okenite,exceptions,16
okenite,hold_slack_ns,0.054672
okenite,max_delays_ns,28.333
okenite,period_ns,8.333
okenite,power_mw,52.5376
okenite,setup_slack_ns,1.07641
okenite,synth_cells,52749
okenite,timed_endpoints,86058
okenite,wire_length_um,5.36898e+06
