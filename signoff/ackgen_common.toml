# Macros, scan, crossings and power of ackgen, shared by the release 1.0 layout, its functional ECO and the 1 GHz grade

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

[[allow]]
what = "constant_output"
names = ["hdr_data[0]", "hdr_data[1]", "hdr_data[2]", "hdr_data[3]", "hdr_data[4]", "hdr_data[5]", "hdr_data[6]", "hdr_data[7]", "hdr_data[8]", "hdr_data[9]", "hdr_data[10]", "hdr_data[11]", "hdr_data[12]", "hdr_data[13]", "hdr_data[14]", "hdr_data[15]", "hdr_data[32]", "hdr_data[33]", "hdr_data[34]", "hdr_data[35]", "hdr_data[36]", "hdr_data[37]", "hdr_data[38]", "hdr_data[39]", "hdr_data[64]", "hdr_data[65]", "hdr_data[66]", "hdr_data[67]", "hdr_data[68]", "hdr_data[69]", "hdr_data[70]", "hdr_data[71]"]
reason = "constant BTH fields of an RC Acknowledge: OpCode 0x11, SE, MigReq, PadCnt and TVer 0, FECN, BECN and Resv6 0, AckReq and Resv7 0"

# Power of the virus run over its steady window, after the contexts are loaded
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
