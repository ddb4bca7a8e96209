// Control outputs of ackgen after both resets, from an unknown start
`timescale 1ns/1ps
module reset_tb;

  localparam int RESET_RING_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         dec_valid = 1'b0;
  logic [47:0]  dec_data = '0;
  logic         hdr_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         dec_ready;
  logic         hdr_valid;
  logic [169:0] hdr_data;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [15:0]  scan_out;

  ackgen dut (.*);

  always #0.625 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Sampling
  // Both resets fall at 0.1 ns, since a level set at time 0 gives no edge. A domain is in reset from just
  // after the second rising edge of its clock that samples its reset pin low, and its outputs are sampled on
  // every falling edge of that clock from then on.
  logic asserted = 1'b0;
  logic released = 1'b0;
  int core_edges = 0;
  int ring_edges = 0;
  int cycle = 0;
  int unknown_samples = 0;
  int ready_cycle = -1;

  always @(posedge clk)
    if (asserted && core_edges < 2)
      core_edges++;

  always @(posedge ring_clk)
    if (asserted && ring_edges < 2)
      ring_edges++;

  always @(negedge clk) begin
    cycle++;
    if (core_edges == 2 && $isunknown({dec_ready, hdr_valid}))
      report_unknown();
    if (released && ready_cycle < 0 && dec_ready === 1'b1)
      ready_cycle = cycle;
  end

  always @(negedge ring_clk)
    if (ring_edges == 2 && $isunknown({ring_in_ready, ring_out_valid}))
      report_unknown();

  function automatic void report_unknown();
    if (unknown_samples < 10)
      $display("RESET unknown at %0.3f ns: dec_ready %b hdr_valid %b ring_in_ready %b ring_out_valid %b",
               $realtime, dec_ready, hdr_valid, ring_in_ready, ring_out_valid);
    unknown_samples++;
  endfunction

  initial begin
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    asserted = 1'b1;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    if (ready_cycle >= 0)
      $display("RESET dec_ready rose at cycle %0d", ready_cycle);
    else
      $display("RESET dec_ready stayed low");
    $display("RESET UNKNOWN_SAMPLES %0d", unknown_samples);
    $finish;
  end

endmodule
