include = ["signoff/ahs_top.limits.toml", "signoff/ahs_top_bumps.toml"]
design = "designs/ahs_top.json"

# the build folder, which make passes as -D build=$(BUILD)
[vars]
build = "build"

[files]
synth = "$build/ahs_top/synth/ahs_top.v"
def = "$build/ahs_top/flow/results/asap7/ahs_top/base/6_final.def"
gds = "$build/ahs_top/flow/results/asap7/ahs_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "ahs_part"
lef = "$build/ahs_part/views/ahs_part.lef"
lib = { slow = "$build/ahs_part/views/ahs_part_slow.lib", typical = "$build/ahs_part/views/ahs_part_typical.lib", fast = "$build/ahs_part/views/ahs_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ahs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ahs_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# drivers and loads of the functional ports, as the SDC sets them
[[timing.port]]
name = ["mesh*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["eng*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# test ports in functional mode: idle, with a small budget against the core clock
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_clk"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# shift: every port against scan_clk, 3 ns of the 10 ns period outside
[[timing.port]]
name = ["mesh*", "eng*", "ahb_*", "scan_in*", "scan_out*", "scan_clk", "core_clk", "fabric_clk"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks and resets of the functional mode
[[timing.port]]
name = ["core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

