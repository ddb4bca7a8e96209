// Block ports between the bench and the layout's netlist, with a recorder of the inputs and the header output

// The recorder counts in ps. This file goes last, so that the bench keeps its own time unit.
`timescale 1ps/1ps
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

  ackgen_layout layout (.*);

  // Recorder
  // One line for every change of an input and the header output at every falling clock edge, where it is
  // stable. The replay of the netlist applies the first and compares the second.
  int    stimulus = 0;
  string stimulus_path;

  initial begin
    if ($value$plusargs("power_stimulus=%s", stimulus_path)) begin
      stimulus = $fopen(stimulus_path, "w");
    end
  end

  always @(clk, rst_n, dec_valid, dec_data, hdr_ready, ring_clk, ring_rst_n, ring_in_valid, ring_in_data,
           ring_out_ready, scan_en, test_mode, scan_in) begin
    if (stimulus != 0) begin
      $fwrite(stimulus, "I %0d %b %b %b %h %b %b %b %b %h %b %b %b %h\n", $time, clk, rst_n, dec_valid, dec_data,
              hdr_ready, ring_clk, ring_rst_n, ring_in_valid, ring_in_data, ring_out_ready, scan_en, test_mode,
              scan_in);
    end
  end

  always @(negedge clk) begin
    if (stimulus != 0) begin
      $fwrite(stimulus, "O %0d %b %h\n", $time, hdr_valid, hdr_data);
    end
  end

  final begin
    if (stimulus != 0) begin
      $fclose(stimulus);
    end
  end

endmodule
