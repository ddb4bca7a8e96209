module ackgen (a, y);
  input a;
  output y;
  wire [8:0] n;
  wire spare_0_0_low;
  assign n[0] = a;
  BUFx2_ASAP7_75t_SL u_buffer_0 (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_SL u_buffer_1 (.A(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_L u_buffer_2 (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_L u_buffer_3 (.A(n[3]), .Y(n[4]));
  BUFx2_ASAP7_75t_L u_buffer_4 (.A(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_L u_buffer_5 (.A(n[5]), .Y(n[6]));
  BUFx2_ASAP7_75t_L u_buffer_6 (.A(n[6]), .Y(n[7]));
  TIELOx1_ASAP7_75t_L spare_0_0_tie (.L(spare_0_0_low));
  NAND2x1_ASAP7_75t_L spare_0_0_nand2 (.A(n[7]), .B(n[1]), .Y(n[8]));
  NOR2x1_ASAP7_75t_L spare_0_0_nor2 (.A(spare_0_0_low), .B(spare_0_0_low));
  TAPCELL_ASAP7_75t_SL tap_0 ();
  assign y = n[8];
endmodule
