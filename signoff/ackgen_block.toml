# Macros, scan, crossings and power of ackgen, shared by every level

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; in functional mode both test inputs are 0"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain passes between clk and ring_clk"

# Resets: each pin is sampled by two plain flip-flops in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous to its clock and enters only its two-flop synchronizer"

# Ring request into the core: level handshake, fields held while it is up
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.request"]
reason = "request level of the four-phase handshake, ring_clk to clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.request_address", "u_ring.u_node.request_write", "u_ring.u_node.request_data"]
reason = "request fields are loaded a ring cycle before the request rises and held until the answer falls"

# Core answer back to the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_regs.answer"]
reason = "answer level of the four-phase handshake, clk to ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regs.answer_error", "u_ring.u_regs.answer_data"]
reason = "answer fields are loaded with the answer's rise and held until the request falls"

# Power of the virus run over its steady window, after the contexts are loaded
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
