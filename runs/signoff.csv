name,figure,value
okenite-kit,bench_blit_cycles,1946
okenite-kit,bench_busy_line_end_ns,1.53699e+06
okenite-kit,bench_busy_line_start_ns,1.50736e+06
okenite-kit,bench_cold_line_end_ns,1.21106e+06
okenite-kit,bench_cold_line_start_ns,1.18144e+06
okenite-kit,cell_area_um2,1.61342e+06
okenite-kit,core_area_um2,5.01187e+06
okenite-kit,die_area_um2,9e+06
okenite-kit,excepted_endpoints,20242
okenite-kit,exceptions,16
okenite-kit,hold_slack_ns,0.020285
okenite-kit,max_delays_ns,28.333
okenite-kit,period_ns,8.333
okenite-kit,power_mw,52.9231
okenite-kit,setup_slack_ns,0.672207
okenite-kit,synth_cells,52728
okenite-kit,timed_endpoints,86088
okenite-kit,wire_length_um,5.39753e+06
okenite-platform,bench_blit_cycles,1946
okenite-platform,bench_busy_line_end_ns,1.53699e+06
okenite-platform,bench_busy_line_start_ns,1.50736e+06
okenite-platform,bench_cold_line_end_ns,1.21106e+06
okenite-platform,bench_cold_line_start_ns,1.18144e+06
okenite-platform,cell_area_um2,1.61342e+06
okenite-platform,core_area_um2,5.01187e+06
okenite-platform,die_area_um2,9e+06
okenite-platform,excepted_endpoints,20242
okenite-platform,exceptions,16
okenite-platform,hold_slack_ns,0.077796
okenite-platform,max_delays_ns,28.333
okenite-platform,period_ns,8.333
okenite-platform,power_mw,52.5866
okenite-platform,setup_slack_ns,1.06994
okenite-platform,synth_cells,52728
okenite-platform,timed_endpoints,86088
okenite-platform,wire_length_um,5.39753e+06
okenite135-kit,bench_blit_cycles,1946
okenite135-kit,bench_busy_line_end_ns,1.53699e+06
okenite135-kit,bench_busy_line_start_ns,1.50736e+06
okenite135-kit,bench_cold_line_end_ns,1.21106e+06
okenite135-kit,bench_cold_line_start_ns,1.18144e+06
okenite135-kit,cell_area_um2,1.89091e+06
okenite135-kit,core_area_um2,5.09969e+06
okenite135-kit,die_area_um2,9e+06
okenite135-kit,excepted_endpoints,20868
okenite135-kit,exceptions,16
okenite135-kit,hold_slack_ns,0.029807
okenite135-kit,max_delays_ns,27.407
okenite135-kit,period_ns,7.407
okenite135-kit,power_mw,63.4701
okenite135-kit,setup_slack_ns,0.06721
okenite135-kit,synth_cells,60885
okenite135-kit,timed_endpoints,96390
okenite135-kit,wire_length_um,6.35662e+06
okenite135-platform,bench_blit_cycles,1946
okenite135-platform,bench_busy_line_end_ns,1.53699e+06
okenite135-platform,bench_busy_line_start_ns,1.50736e+06
okenite135-platform,bench_cold_line_end_ns,1.21106e+06
okenite135-platform,bench_cold_line_start_ns,1.18144e+06
okenite135-platform,cell_area_um2,1.79895e+06
okenite135-platform,core_area_um2,5.09969e+06
okenite135-platform,die_area_um2,9e+06
okenite135-platform,excepted_endpoints,20590
okenite135-platform,exceptions,16
okenite135-platform,hold_slack_ns,0.042131
okenite135-platform,max_delays_ns,27.407
okenite135-platform,period_ns,7.407
okenite135-platform,power_mw,59.7107
okenite135-platform,setup_slack_ns,0.292211
okenite135-platform,synth_cells,57989
okenite135-platform,timed_endpoints,93260
okenite135-platform,wire_length_um,5.87283e+06
okenite64-kit,bench_blit_cycles,1946
okenite64-kit,bench_busy_line_end_ns,1.53699e+06
okenite64-kit,bench_busy_line_start_ns,1.50736e+06
okenite64-kit,bench_cold_line_end_ns,1.21106e+06
okenite64-kit,bench_cold_line_start_ns,1.18144e+06
okenite64-kit,cell_area_um2,1.98411e+06
okenite64-kit,core_area_um2,6.20922e+06
okenite64-kit,die_area_um2,1.04458e+07
okenite64-kit,excepted_endpoints,22880
okenite64-kit,exceptions,16
okenite64-kit,hold_slack_ns,0.022136
okenite64-kit,max_delays_ns,28.333
okenite64-kit,period_ns,8.333
okenite64-kit,power_mw,59.8206
okenite64-kit,setup_slack_ns,0.557635
okenite64-kit,synth_cells,66270
okenite64-kit,timed_endpoints,102638
okenite64-kit,wire_length_um,6.97178e+06
okenite64-platform,bench_blit_cycles,1946
okenite64-platform,bench_busy_line_end_ns,1.53699e+06
okenite64-platform,bench_busy_line_start_ns,1.50736e+06
okenite64-platform,bench_cold_line_end_ns,1.21106e+06
okenite64-platform,bench_cold_line_start_ns,1.18144e+06
okenite64-platform,cell_area_um2,1.94373e+06
okenite64-platform,core_area_um2,6.20922e+06
okenite64-platform,die_area_um2,1.04458e+07
okenite64-platform,excepted_endpoints,22626
okenite64-platform,exceptions,16
okenite64-platform,hold_slack_ns,0.043376
okenite64-platform,max_delays_ns,28.333
okenite64-platform,period_ns,8.333
okenite64-platform,power_mw,59.1677
okenite64-platform,setup_slack_ns,0.296673
okenite64-platform,synth_cells,63307
okenite64-platform,timed_endpoints,99508
okenite64-platform,wire_length_um,6.98161e+06
