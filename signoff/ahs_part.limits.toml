# Donnerel-AHS partition: the specification's limits

kind = "block"
kit = "asap7"

# 22,000 placed instances planned per partition; set at twice that, since synthesis settings alone move the count by half
cells = 44000

[limits]
# 0.3% of the 2.4% that the virus power allows; the top grid takes 2.1%
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# each SRAM counts 2.0 mW
[power.macro_mw]
fakeregfile_128x64 = 2.0

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# shift uses the core clock's uncertainty, since it drives the same tree
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# the drop restated at 1.25 times the virus power
[[goal]]
figure = "ir_drop_at_125pct_power_pct"
value = "ir_drop_pct * 1.25"
max = 0.375

# the outline at the RTL freeze: 54% utilization of the placed netlist at 24 entries, 131.868 x 88.560 um
[[goal]]
figure = "die_area_um2"
max = 11700
