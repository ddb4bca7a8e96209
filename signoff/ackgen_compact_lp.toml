include = ["signoff/ackgen_compact_lp.limits.toml", "signoff/bumps_compact.toml", "signoff/ackgen_block.toml", "signoff/ackgen_modes.toml", "signoff/ackgen_migreq.toml", "signoff/ackgen_repair.toml"]
design = "build/ackgen_compact_lp/src/design.json"
patience = 3

# The plain-grid layout is judged with -D layout=ackgen_compact_lp_plain, for the IR map before the hot-spot straps
[vars]
layout = "ackgen_compact_lp"

# files.synth is release 1.3's RTL with the power patch, synthesized at 1.25 ns, the netlist that the layout starts from
[files]
synth = "build/$layout/synth.v"
def = "build/$layout/final.def"
gds = "build/$layout/final.gds"

# The BIST fault run binds a stuck read-data bit into the macro models, which the design's own bench may not do
[[extra_bench]]
top = "ackgen_tb"
files = ["build/ackgen_compact_lp/src/tb/ackgen_tb_pkg.sv", "build/ackgen_compact_lp/src/tb/ackgen_tb.sv", "build/ackgen_compact_lp/src/tb/ackgen_tb_stuck.sv"]
plusargs = ["+test=bist_fault"]
timescale = "1ns/1ps"
