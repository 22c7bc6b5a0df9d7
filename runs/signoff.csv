name,figure,value
muhabura_xpt,bench_cycles,40010
muhabura_xpt,bench_latency_cycles_max,8
muhabura_xpt,bench_latency_cycles_min,8
muhabura_xpt,bench_output_words_per_cycle,0.5625
muhabura_xpt,bench_words_lost,0
muhabura_xpt,cell_area_um2,6494.02
muhabura_xpt,core_area_um2,64982.4
muhabura_xpt,die_area_um2,66140.3
muhabura_xpt,excepted_endpoints,2880
muhabura_xpt,exceptions,10
muhabura_xpt,hold_slack_ns,0.006271
muhabura_xpt,latency_spread_cycles,0
muhabura_xpt,max_delays_ns,10.941
muhabura_xpt,period_ns,0.941
muhabura_xpt,power_mw,137.622
muhabura_xpt,setup_slack_ns,0.023287
muhabura_xpt,synth_cells,33993
muhabura_xpt,timed_endpoints,37622
muhabura_xpt,wire_length_um,467378
part13,bench_cycles,40010
part13,bench_latency_cycles_max,8
part13,bench_latency_cycles_min,8
part13,bench_output_words_per_cycle,0.5625
part13,bench_words_lost,0
part13,cell_area_um2,4838.55
part13,core_area_um2,9324.96
part13,die_area_um2,9995.23
part13,excepted_endpoints,0
part13,exceptions,2
part13,hold_slack_ns,0.010241
part13,period_ns,0.941
part13,setup_slack_ns,-0.003573
part13,synth_cells,29656
part13,timed_endpoints,19726
part13,wire_length_um,230564
top10n,bench_cycles,40010
top10n,bench_latency_cycles_max,8
top10n,bench_latency_cycles_min,8
top10n,bench_output_words_per_cycle,0.5625
top10n,bench_words_lost,0
top10n,cell_area_um2,6842.69
top10n,core_area_um2,65101.2
top10n,die_area_um2,66220.3
top10n,excepted_endpoints,6906
top10n,exceptions,10
top10n,hold_slack_ns,-0.008991
top10n,latency_spread_cycles,0
top10n,max_delays_ns,10.941
top10n,period_ns,0.941
top10n,power_mw,136.622
top10n,setup_slack_ns,-0.013238
top10n,synth_cells,33615
top10n,timed_endpoints,36487
top10n,wire_length_um,477819
xpt_partition,bench_cycles,40010
xpt_partition,bench_latency_cycles_max,8
xpt_partition,bench_latency_cycles_min,8
xpt_partition,bench_output_words_per_cycle,0.5625
xpt_partition,bench_words_lost,0
xpt_partition,cell_area_um2,4718.02
xpt_partition,core_area_um2,9471.81
xpt_partition,die_area_um2,9995.23
xpt_partition,excepted_endpoints,0
xpt_partition,exceptions,2
xpt_partition,hold_slack_ns,0.009074
xpt_partition,period_ns,0.941
xpt_partition,power_mw,28.2164
xpt_partition,setup_slack_ns,0.012798
xpt_partition,synth_cells,30378
xpt_partition,timed_endpoints,20178
xpt_partition,wire_length_um,223197
