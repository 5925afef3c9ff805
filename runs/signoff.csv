name,figure,value
ahs_part,bench_msgs_per_100_cycles,200
ahs_part,bench_queue_latency_cycles,8
ahs_part,bench_virus_from_ns,158
ahs_part,bench_virus_to_ns,726
ahs_part,cell_area_um2,5694.23
ahs_part,core_area_um2,11206.8
ahs_part,die_area_um2,11678.2
ahs_part,excepted_endpoints,0
ahs_part,exceptions,3
ahs_part,hold_slack_ns,0.007997
ahs_part,ir_drop_at_125pct_power_pct,0.168571
ahs_part,period_ns,1.111
ahs_part,power_mw,20.2876
ahs_part,setup_slack_ns,0.005158
ahs_part,synth_cells,31156
ahs_part,timed_endpoints,39624
ahs_part,wire_length_um,246761
ahs_top,bench_msgs_per_100_cycles,200
ahs_top,bench_queue_latency_cycles,8
ahs_top,bench_virus_from_ns,158
ahs_top,bench_virus_to_ns,726
ahs_top,cell_area_um2,4285.13
ahs_top,core_area_um2,135329
ahs_top,die_area_um2,136145
ahs_top,excepted_endpoints,370
ahs_top,exceptions,12
ahs_top,hold_slack_ns,0.016234
ahs_top,ir_drop_at_125pct_power_pct,1.65536
ahs_top,max_delays_ns,1.111
ahs_top,period_ns,1.111
ahs_top,power_mw,180.219
ahs_top,setup_slack_ns,0.031554
ahs_top,synth_cells,18393
ahs_top,timed_endpoints,31281
ahs_top,wire_length_um,853831
