include = ["signoff/ackgen_1g.limits.toml", "signoff/bumps.toml", "signoff/ackgen_block.toml", "signoff/ackgen_migreq.toml"]
design = "build/ackgen_1g_eco/src/design.json"
patience = 3

[files]
synth = "build/ackgen_1g_eco/synth.v"
def = "build/ackgen_1g_eco/final.def"
gds = "build/ackgen_1g_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1g.sdc"]

# The grade's release 1.2 layout is the start, and only wires and vias may change
[frozen]
start = "build/ackgen_1g/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the ECO reroutes only the nets whose pins it changes, as flow/metal_eco.tcl counts them
[[goal]]
figure = "nets_rerouted"
max = 150

# release 1.2: +57.3 ps at SS in the functional mode, and no more than 10 ps may go
[[goal]]
figure = "setup_slack_ns"
min = 0.0473

# The BIST fault run binds a stuck read-data bit into the macro models, which the design's own bench may not do
[[extra_bench]]
top = "ackgen_tb"
files = ["build/ackgen_1g_eco/src/tb/ackgen_tb_pkg.sv", "build/ackgen_1g_eco/src/tb/ackgen_tb.sv", "build/ackgen_1g_eco/src/tb/ackgen_tb_stuck.sv"]
plusargs = ["+test=bist_fault"]
timescale = "1ns/1ps"

# Faults in the MigReq logic that the bench must catch
[[fault]]
patch = "tests/cases/faults/mig_req_crc_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/mig_req_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/mig_req_read_back.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/mig_req_offer_hold.patch"
fails = "bench"
