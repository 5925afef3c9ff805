# Donnerel-AHS top level: the specification's limits

kind = "block"
kit = "asap7"

# 16,000 placed instances planned here; set at twice that, since synthesis settings alone move the count by half
cells = 32000

[limits]
# 3.0% at 1.25 times the virus power is 2.4% at the virus power,
# shared as 2.1% on the top grid and 0.3% inside a partition
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# shift uses the core clock's uncertainty, since it drives the same trees
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# mesh channels, messages and credits
[[timing.port]]
name = ["mesh*"]
modes = ["func"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]

# protocol engines, issue and completion
[[timing.port]]
name = ["eng*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# AHB-Lite register port
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# sustained rate with lines spread over banks, from the virus run
[[goal]]
figure = "bench_msgs_per_100_cycles"
min = 200

# acceptance to the owner's queue, without contention
[[goal]]
figure = "bench_queue_latency_cycles"
max = 9

# the drop restated at 1.25 times the virus power
[[goal]]
figure = "ir_drop_at_125pct_power_pct"
value = "ir_drop_pct * 1.25"
max = 2.625

# the outline at the RTL freeze: eight partitions of 131.868 x 88.560 um at 54% utilization,
# channels at their 12 um bound, the routed spine of 52.38 um and the engine strips, 573.84 x 239.76 um
[[goal]]
figure = "die_area_um2"
max = 137600
