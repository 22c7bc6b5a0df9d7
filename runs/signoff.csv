name,figure,value
xpt_partition,bench_cycles,40010
xpt_partition,bench_latency_cycles_max,8
xpt_partition,bench_latency_cycles_min,8
xpt_partition,bench_output_words_per_cycle,0.5625
xpt_partition,bench_words_lost,0
xpt_partition,cell_area_um2,4865.03
xpt_partition,core_area_um2,9324.96
xpt_partition,die_area_um2,9995.23
xpt_partition,excepted_endpoints,0
xpt_partition,exceptions,2
xpt_partition,hold_slack_ns,0.004123
xpt_partition,period_ns,0.941
xpt_partition,power_mw,28.0911
xpt_partition,setup_slack_ns,0.008395
xpt_partition,synth_cells,29656
xpt_partition,timed_endpoints,19746
xpt_partition,wire_length_um,255380
