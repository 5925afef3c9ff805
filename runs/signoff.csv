name,figure,value
ahs_part,bench_msgs_per_100_cycles,200
ahs_part,bench_queue_latency_cycles,8
ahs_part,bench_virus_from_ns,158
ahs_part,bench_virus_to_ns,726
ahs_part,cell_area_um2,5651.09
ahs_part,core_area_um2,11206.8
ahs_part,die_area_um2,11678.2
ahs_part,excepted_endpoints,0
ahs_part,exceptions,3
ahs_part,hold_slack_ns,0.013773
ahs_part,ir_drop_at_125pct_power_pct,0.200179
ahs_part,period_ns,1.111
ahs_part,power_mw,24.4879
ahs_part,setup_slack_ns,0.022251
ahs_part,synth_cells,30588
ahs_part,timed_endpoints,39352
ahs_part,wire_length_um,233807
ahs_top,bench_msgs_per_100_cycles,200
ahs_top,bench_queue_latency_cycles,8
ahs_top,bench_virus_from_ns,158
ahs_top,bench_virus_to_ns,726
ahs_top,cell_area_um2,4417.73
ahs_top,core_area_um2,133965
ahs_top,die_area_um2,134779
ahs_top,excepted_endpoints,374
ahs_top,exceptions,12
ahs_top,hold_slack_ns,0.008754
ahs_top,ir_drop_at_125pct_power_pct,2.02339
ahs_top,max_delays_ns,1.111
ahs_top,period_ns,1.111
ahs_top,power_mw,214.718
ahs_top,setup_slack_ns,0.042659
ahs_top,synth_cells,18034
ahs_top,timed_endpoints,31113
ahs_top,wire_length_um,859303
