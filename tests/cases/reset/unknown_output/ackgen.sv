// ackgen ports with dec_ready from a register that no reset sets
module ackgen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [47:0]  dec_data,
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [169:0] hdr_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [63:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic ready;

  always_ff @(posedge clk) begin
    ready <= ready | dec_valid;
  end

  assign dec_ready = ready;
  assign hdr_valid = 1'b0;
  assign hdr_data = '0;
  assign ring_in_ready = 1'b0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = '0;
  assign scan_out = '0;

endmodule
