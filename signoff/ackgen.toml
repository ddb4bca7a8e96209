include = ["signoff/ackgen.limits.toml", "signoff/bumps.toml", "signoff/ackgen_common.toml", "signoff/ackgen_modes.toml"]
design = "design.json"
patience = 3

# The plain-grid layout is judged with -D layout=ackgen_plain, for the IR map before the hot-spot straps
[vars]
layout = "ackgen"

[files]
synth = "build/$layout/synth.v"
def = "build/$layout/final.def"
gds = "build/$layout/final.gds"

# The BIST fault run binds a stuck read-data bit into the macro models, which the design's own bench may not do
[[extra_bench]]
top = "ackgen_tb"
files = ["tb/ackgen_tb_pkg.sv", "tb/ackgen_tb.sv", "tb/ackgen_tb_stuck.sv"]
plusargs = ["+test=bist_fault"]
timescale = "1ns/1ps"
