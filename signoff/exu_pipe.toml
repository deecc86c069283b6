include = "signoff/exu_pipe.limits.toml"
design = "designs/exu_pipe.json"

# the sign-off workload is the power virus; the workload run is measured against it
[vars]
power_run = "test=virus"

[files]
synth = "build/exu_pipe/1_synth.v"
def = "build/exu_pipe/final.def"
gds = "build/exu_pipe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/exu_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exu_pipe.shift.sdc"]


[power]
workload = "$power_run"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan; the functional mode holds scan_en at 0"


[[allow]]
what = "unread_input"
names = ["disp_uop[0]", "disp_uop[1]", "disp_uop[2]"]
reason = "the queue field of a uop only steers it at the top, which delivers each uop to its own tile"

[[allow]]
what = "unread_input"
names = ["disp_uop[7]"]
reason = "opcode bit 4 only marks a configuration packet, which the top decodes and never sends to a tile"

[[allow]]
what = "unread_input"
names = ["res_in_flags[0]", "res_in_flags[2]", "res_in_flags[3]", "res_in_flags[4]", "res_in_flags[6]", "res_in_flags[7]", "res_in_flags[8]", "res_in_flags[10]", "res_in_flags[11]", "res_in_flags[12]", "res_in_flags[14]", "res_in_flags[15]", "res_in_flags[16]", "res_in_flags[18]", "res_in_flags[19]", "res_in_flags[20]", "res_in_flags[22]", "res_in_flags[23]", "res_in_flags[24]", "res_in_flags[26]", "res_in_flags[27]", "rf_rd_flags[0]", "rf_rd_flags[1]", "rf_rd_flags[2]", "rf_rd_flags[3]", "rf_rd_flags[4]", "rf_rd_flags[6]", "rf_rd_flags[7]"]
reason = "no op reads the N, Z or V flag of an operand, or any flag of the first source; only the carry of the second source is read (ADC, SBB)"

# tile port budgets, derived from the top's in the specification (Tile port budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.3]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "disp_valid"
modes = ["func"]
input_ns = [0.02, 0.45]

[[timing.port]]
name = "disp_uop*"
modes = ["func"]
input_ns = [0.02, 0.45]

[[timing.port]]
name = "disp_credit"
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "mode_*"
modes = ["func"]
input_ns = [0.02, 0.3]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.02, 0.3]

[[timing.port]]
name = "wake_in_*"
modes = ["func"]
input_ns = [0.02, 0.5]

[[timing.port]]
name = "wake_out_*"
modes = ["func"]
output_ns = [0.0, 0.861]

[[timing.port]]
name = "res_in_*"
modes = ["func"]
input_ns = [0.02, 0.35]

[[timing.port]]
name = "res_out_*"
modes = ["func"]
output_ns = [0.0, 0.961]

[[timing.port]]
name = "ld_wake_*"
modes = ["func"]
input_ns = [0.02, 0.3]

[[timing.port]]
name = "ld_miss*"
modes = ["func"]
input_ns = [0.02, 0.4]

[[timing.port]]
name = "ld_data*"
modes = ["func"]
input_ns = [0.02, 0.5]

[[timing.port]]
name = "rf_rd_valid*"
modes = ["func"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "rf_rd_tag*"
modes = ["func"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "rf_rd_data*"
modes = ["func"]
input_ns = [0.02, 0.6]

[[timing.port]]
name = "rf_rd_flags*"
modes = ["func"]
input_ns = [0.02, 0.6]

[[timing.port]]
name = "rf_wb_valid"
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "rf_wb_tag*"
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "rf_wb_data*"
modes = ["func"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "rf_wb_flags*"
modes = ["func"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.02, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.02, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "mode_*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "disp_valid"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "disp_uop*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "wake_in_*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "res_in_*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "ld_*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "rf_rd_data*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "rf_rd_flags*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "disp_credit"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "wake_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "res_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rf_rd_valid*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rf_rd_tag*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rf_wb_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
