include = "signoff/kudus_exu.limits.toml"
design = "design.json"

[files]
synth = "build/kudus_exu/1_synth.v"
def = "build/kudus_exu/final.def"
gds = "build/kudus_exu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kudus_exu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kudus_exu.shift.sdc"]

[[macro]]
name = "exu_pipe"
lef = "build/exu_pipe/exu_pipe.lef"
gds = "build/exu_pipe/final.gds"
lib = { slow = "build/exu_pipe/exu_pipe_SS.lib", typical = "build/exu_pipe/exu_pipe_TT.lib", fast = "build/exu_pipe/exu_pipe_FF.lib" }
