name,figure,value
ahs_part,bench_msgs_per_100_cycles,200
ahs_part,bench_queue_latency_cycles,8
ahs_part,bench_virus_from_ns,158
ahs_part,bench_virus_to_ns,726
ahs_part,cell_area_um2,5667.11
ahs_part,core_area_um2,11206.8
ahs_part,die_area_um2,11678.2
ahs_part,excepted_endpoints,0
ahs_part,exceptions,3
ahs_part,hold_slack_ns,0.008637
ahs_part,ir_drop_at_125pct_power_pct,0.200357
ahs_part,period_ns,1.111
ahs_part,power_mw,20.1893
ahs_part,setup_slack_ns,0.00727
ahs_part,synth_cells,31090
ahs_part,timed_endpoints,39504
ahs_part,wire_length_um,249729
ahs_top,bench_msgs_per_100_cycles,200
ahs_top,bench_queue_latency_cycles,8
ahs_top,bench_virus_from_ns,158
ahs_top,bench_virus_to_ns,726
ahs_top,cell_area_um2,4270.48
ahs_top,core_area_um2,135329
ahs_top,die_area_um2,136145
ahs_top,excepted_endpoints,370
ahs_top,exceptions,12
ahs_top,hold_slack_ns,0.012639
ahs_top,ir_drop_at_125pct_power_pct,1.64821
ahs_top,max_delays_ns,1.111
ahs_top,period_ns,1.111
ahs_top,power_mw,179.161
ahs_top,setup_slack_ns,0.022446
ahs_top,synth_cells,18366
ahs_top,timed_endpoints,31281
ahs_top,wire_length_um,846724
