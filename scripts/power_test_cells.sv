// Storage cells of the kit for zero-delay simulation in Verilator

// The kit's own models of these cells rest on sequential UDPs and on the delayed inputs of their timing checks,
// which Verilator leaves undriven. Every other cell comes from the kit's models.
`define SCAN_FLOP(name) \
module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define CLOCK_GATE(name) \
module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`define LOW_LATCH(name) \
module name (output logic Q, input logic D, input logic CLK); \
  always_latch if (!CLK) Q = D; \
endmodule

`define FLAVORS(cell, macro) `macro(cell``_ASAP7_75t_R) `macro(cell``_ASAP7_75t_L) `macro(cell``_ASAP7_75t_SL)

`FLAVORS(SDFHx1, SCAN_FLOP)
`FLAVORS(SDFHx2, SCAN_FLOP)
`FLAVORS(SDFHx3, SCAN_FLOP)
`FLAVORS(SDFHx4, SCAN_FLOP)
`FLAVORS(ICGx1, CLOCK_GATE)
`FLAVORS(ICGx2, CLOCK_GATE)
`FLAVORS(ICGx3, CLOCK_GATE)
`FLAVORS(ICGx4, CLOCK_GATE)
`FLAVORS(ICGx5, CLOCK_GATE)
`FLAVORS(ICGx6, CLOCK_GATE)
`FLAVORS(ICGx8, CLOCK_GATE)
`FLAVORS(DLLx1, LOW_LATCH)
`FLAVORS(DLLx2, LOW_LATCH)
`FLAVORS(DLLx3, LOW_LATCH)
