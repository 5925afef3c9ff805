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

# the hardened partition: its abstract, its views and its own layout, whose whole sign-off run the
# levels check reads under build/signoff/ahs_part
[[macro]]
name = "ahs_part"
lef = "$build/ahs_part/views/ahs_part.lef"
gds = "$build/ahs_part/flow/results/asap7/ahs_part/base/6_final.gds"
lib = { slow = "$build/ahs_part/views/ahs_part_slow.lib", typical = "$build/ahs_part/views/ahs_part_typical.lib", fast = "$build/ahs_part/views/ahs_part_fast.lib" }

# AHB-Lite inputs that the register port ignores by its specification
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are served as single transfers, protection is not checked, and NONSEQ and SEQ are served alike (doc/interface.rst, AHB-Lite port)"

# crossings between core_clk and fabric_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.chan_req", "u_core_regs.chan_ack", "u_core_regs.core_ready", "u_core_regs.need_image"]
reason = "the request and acknowledge of the register channel and the core's two status levels, each through a two-stage ahs_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.chan_kind", "u_ahb_regs.chan_index", "u_ahb_regs.chan_wdata", "u_ahb_regs.chan_wenable"]
reason = "command and data held by the fabric from before its request rises until the acknowledge falls; the core reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.chan_rdata", "u_core_regs.chan_renable"]
reason = "answer held by the core from the edge its acknowledge rises until the next request; the fabric reads it only when the synchronized acknowledge has risen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first"]
modes = ["func"]
reason = "asynchronous to both clocks, asserted and released through two stages in the core domain, the second sampling the first alone"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.first"]
modes = ["func"]
reason = "asynchronous to both clocks, asserted and released through two stages in the fabric domain, the second sampling the first alone"

[[crossing]]
scheme = "other"
from = ["u_fabric_reset_sync.second"]
to = ["scan_out"]
modes = ["func"]
reason = "the fabric chain ends on the reset synchronizer's second stage; scan_out is read by the tester only in shift, where scan_clk clocks both trees"

# power and drop come from the virus run's steady window, which the run prints
[power]
workload = "test=virus"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
# Each partition draws the power of its own sign-off run, which make signoff runs first on the same
# build. That is the command's default for a hardened block once its run has judged the GDS named
# above; without such a run the partitions count their Liberty alone, which has no power, and the
# levels check fails.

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
name = ["mesh*", "eng*", "ahb_*", "scan_in*", "scan_en", "scan_out*", "scan_clk", "core_clk", "fabric_clk"]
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


# release 1.1: the virus power 5% under release 1.0.1's 214.7 mW, counted as power_mw counts it
[[goal]]
figure = "power_mw"
max = 203.9

# setup and hold keep 5 ps at the slowest and fastest corners of every mode
[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005
