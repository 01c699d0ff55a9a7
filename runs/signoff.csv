name,figure,value
mlse_tile,bench_block_throughput,6
mlse_tile,bench_cycles,4446
mlse_tile,bench_engine_throughput,0.75
mlse_tile,bench_steady_end_ns,4609
mlse_tile,bench_steady_start_ns,376.3
mlse_tile,cell_area_um2,4137.51
mlse_tile,core_area_um2,6258.39
mlse_tile,die_area_um2,6604.81
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,1
mlse_tile,hold_slack_ns,0.004599
mlse_tile,period_ns,1.0667
mlse_tile,power_mw,12.962
mlse_tile,setup_slack_ns,0.055871
mlse_tile,synth_cells,29542
mlse_tile,timed_endpoints,12186
mlse_tile,wire_length_um,151998
mlse_top,bench_block_throughput,6
mlse_top,bench_cycles,4446
mlse_top,bench_engine_throughput,0.75
mlse_top,bench_steady_end_ns,4609
mlse_top,bench_steady_start_ns,376.3
mlse_top,cell_area_um2,2472.21
mlse_top,core_area_um2,80739.2
mlse_top,die_area_um2,86844.9
mlse_top,excepted_endpoints,1318
mlse_top,exceptions,8
mlse_top,hold_slack_ns,0.002557
mlse_top,max_delays_ns,11.0667
mlse_top,period_ns,1.0667
mlse_top,power_mw,246.805
mlse_top,setup_slack_ns,0.09915
mlse_top,synth_cells,11016
mlse_top,timed_endpoints,19213
mlse_top,wire_length_um,233331
