include = ["signoff/kudus_exu.limits.toml", "scripts/kudus_exu.bumps.toml"]
design = "design.json"

# the router's rule check of the whole top runs past a tool's default time-out: its first two
# strips took 16 and 28 minutes (run 29), most of it over the tiles
patience = 6

# a trial layout is judged from its own folder with -D top_build=...
[vars]
top_build = "build/kudus_exu"

[files]
synth = "$top_build/1_synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kudus_exu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kudus_exu.shift.sdc"]


[power]
workload = "test=virus"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan; the functional mode holds scan_en at 0"


[[allow]]
what = "constant_output"
names = ["disp_wake_spec[8]", "disp_wake_spec[9]", "disp_wake_spec[10]"]
reason = "a load wake is always speculative until its hit is known, so the load ports' speculative bits are tied high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters the two-flop reset synchronizer"

[[macro]]
name = "exu_pipe"
lef = "build/exu_pipe/exu_pipe.lef"
gds = "build/exu_pipe/final.gds"
lib = { slow = "build/exu_pipe/exu_pipe_SS.lib", typical = "build/exu_pipe/exu_pipe_TT.lib", fast = "build/exu_pipe/exu_pipe_FF.lib" }

# ports without a budget of the specification: scan ports in the functional mode, every port in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "disp_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rf_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ld_*"
modes = ["shift"]
input_ns = [0.0, 0.61]
driver = "BUFx2_ASAP7_75t_R"

# clock and reset pins: their drivers only, since rst_n is bounded by its maximum delay
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"
