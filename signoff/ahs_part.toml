include = "signoff/ahs_part.limits.toml"
design = "designs/ahs_part.json"

# the build folder, which make passes as -D build=$(BUILD)
[vars]
build = "build"

[files]
synth = "$build/ahs_part/synth/ahs_part.v"
def = "$build/ahs_part/flow/results/asap7/ahs_part/base/6_final.def"
gds = "$build/ahs_part/flow/results/asap7/ahs_part/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# power and drop come from the virus run's steady window, which the run prints
[power]
workload = "test=virus"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/ahs_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ahs_part_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first placement"

# port budgets of the partition's SDC (constraints/ahs_part_common.sdc)
[[timing.port]]
name = ["disp_valid*", "disp_slot*", "disp_msg*", "lkq_valid*", "lkq_line*", "lkq_home*", "lkq_slot*"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["lkh_*"]
input_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rel_in_*"]
input_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["mig_out_grant"]
input_ns = [0.0, 0.66]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["mig_in_valid", "mig_in_home*", "mig_in_bank*", "mig_in_entry*", "mig_in_msg*"]
input_ns = [0.0, 0.87]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["mig_out_space*", "mig_out_turn*"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["bist_start", "core_rst_n"]
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
input_ns = [0.0, 0.27]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["issue_ready", "cpl_valid", "cpl_tag*"]
input_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["core_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["issue_valid", "issue_msg*", "issue_tag*", "cpl_ready"]
output_ns = [0.0, 0.49]
load_ff = 2.5

[[timing.port]]
name = ["lkr_*"]
output_ns = [0.0, 0.928]
load_ff = 2.5

[[timing.port]]
name = ["rel_out_*", "mig_out_valid", "mig_out_owner*", "mig_out_bank*", "mig_out_entry*", "mig_out_msg*"]
output_ns = [0.0, 0.948]
load_ff = 2.5

[[timing.port]]
name = ["disp_free_*", "lkq_pop", "lkq_entry_credit*", "mig_in_credit", "mig_out_wait*", "bist_busy", "bist_done", "bist_fail", "evt_cpl_error"]
output_ns = [0.0, 0.948]
load_ff = 2.5

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.27]
load_ff = 2.5

# release 1.1: the virus power 5% under release 1.0.1's 24.49 mW, counted as power_mw counts it
[[goal]]
figure = "power_mw"
max = 23.26

# setup and hold keep 5 ps at the slowest and fastest corners of every mode
[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005
