VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handoff_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 11 ;
    - clkbuf_leaf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 10044 10260 ) N ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 10044 12420 ) N ;
    - u_logic INVx1_ASAP7_75t_L + PLACED ( 20034 20250 ) N ;
    - spare_0_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 12042 10260 ) N ;
    - spare_0_0_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 12258 10260 ) N ;
    - spare_0_0_flop SDFHx1_ASAP7_75t_L + FIXED ( 12042 10530 ) FS ;
    - spare_0_1_tie TIELOx1_ASAP7_75t_L + FIXED ( 30024 10260 ) N ;
    - spare_0_1_flop SDFHx1_ASAP7_75t_L + FIXED ( 30240 10260 ) N ;
    - spare_0_1_inverter1 INVx1_ASAP7_75t_L + FIXED ( 30024 10530 ) FS ;
    - spare_0_1_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 30186 10530 ) FS ;
    - spare_0_1_xor2 XOR2x1_ASAP7_75t_L + FIXED ( 31050 10530 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 39988 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 20000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 20000 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clkbuf_leaf_0_clk A ) + USE CLOCK ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( u_gate CLK ) ( spare_0_1_flop CLK ) + USE CLOCK ;
    - gated_clk ( u_gate GCLK ) ( spare_0_0_flop CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( u_gate ENA ) ( spare_0_0_flop D ) ;
    - spare_0_0_low ( spare_0_0_tie L ) ( spare_0_0_nand2 A ) ( spare_0_0_nand2 B ) ( spare_0_0_flop SE )
      ( spare_0_0_flop SI ) ;
    - flop_q ( spare_0_0_flop QN ) ( u_logic A ) ;
    - logic_y ( u_logic Y ) ( spare_0_1_inverter1 A ) ;
    - data_out ( PIN data_out ) ( spare_0_1_inverter1 Y ) ;
    - spare_0_1_low ( spare_0_1_tie L ) ( spare_0_1_flop D ) ( spare_0_1_flop SE ) ( spare_0_1_flop SI )
      ( spare_0_1_nor2 A ) ( spare_0_1_nor2 B ) ( spare_0_1_xor2 A ) ( spare_0_1_xor2 B ) ;
END NETS
END DESIGN
