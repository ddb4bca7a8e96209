include = ["signoff/ackgen.limits.toml", "signoff/bumps.toml", "signoff/ackgen_common.toml"]
design = "build/ackgen_eco/src/design.json"
patience = 3

[files]
synth = "build/ackgen_eco/synth.v"
def = "build/ackgen_eco/final.def"
gds = "build/ackgen_eco/final.gds"

# The release 1.0 layout is the start. Only the ECO's cells are added, the removed cells are the ones whose
# logic the patch replaces, and the clock tree gains the new register alone.
[frozen]
start = "build/ackgen/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "functional ECO of release 1.1 on the routed release 1.0 database"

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
