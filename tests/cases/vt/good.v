module ackgen (a, y);
  input a;
  output y;
  wire [10:0] n;
  assign n[0] = a;
  BUFx2_ASAP7_75t_SL u_buffer_0 (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_SL u_buffer_1 (.A(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_SL u_buffer_2 (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_L u_buffer_3 (.A(n[3]), .Y(n[4]));
  BUFx2_ASAP7_75t_L u_buffer_4 (.A(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_L u_buffer_5 (.A(n[5]), .Y(n[6]));
  BUFx2_ASAP7_75t_L u_buffer_6 (.A(n[6]), .Y(n[7]));
  BUFx2_ASAP7_75t_L u_buffer_7 (.A(n[7]), .Y(n[8]));
  BUFx2_ASAP7_75t_L u_buffer_8 (.A(n[8]), .Y(n[9]));
  BUFx2_ASAP7_75t_L u_buffer_9 (.A(n[9]), .Y(n[10]));
  TAPCELL_ASAP7_75t_SL tap_0 ();
  FILLER_ASAP7_75t_SL filler_0 ();
  assign y = n[10];
endmodule
