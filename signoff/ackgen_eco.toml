include = ["signoff/ackgen.limits.toml", "signoff/bumps.toml", "signoff/ackgen_common.toml", "signoff/ackgen_modes.toml"]
design = "build/ackgen_eco/src/design.json"
patience = 3

[files]
synth = "build/ackgen_eco/synth.v"
def = "build/ackgen_eco/final.def"
gds = "build/ackgen_eco/final.gds"

# The release 1.0 layout is the start. The clock tree gains the new register alone. The removed cells are the
# start's parity gates of h4_crc_first[18] and [29], whose cones the ECO copies from the synthesized netlist of
# the patched RTL, as flow/functional_eco.tcl prints them.
[frozen]
start = "build/ackgen/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_ring.u_regs.cfg_credit_invalid$_SDFFE_PP0P_",
    "u_header._07760_",
    "u_header._07761_",
    "u_header._07762_",
    "u_header._07763_",
    "u_header._07765_",
    "u_header._07766_",
    "u_header._07767_",
    "u_header._07769_",
    "u_header._07851_",
    "u_header._07852_",
    "u_header._07853_",
    "u_header._07854_",
    "u_header._07855_",
    "u_header._07856_",
    "u_header._07857_",
    "u_header._07859_",
]
reason = "functional ECO of release 1.1: the credit_invalid register joins the clock tree, and the start's gates of two copied CRC cones are removed"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 30

# release 1.0: +179.1 ps at SS in the functional mode, and no more than 10 ps may go
[[goal]]
figure = "setup_slack_ns"
min = 0.1691

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# The BIST fault run binds a stuck read-data bit into the macro models, which the design's own bench may not do
[[extra_bench]]
top = "ackgen_tb"
files = ["build/ackgen_eco/src/tb/ackgen_tb_pkg.sv", "build/ackgen_eco/src/tb/ackgen_tb.sv", "build/ackgen_eco/src/tb/ackgen_tb_stuck.sv"]
plusargs = ["+test=bist_fault"]
timescale = "1ns/1ps"
