VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ackgen ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW row_0 asap7sc7p5t 2160 2160 N DO 1700 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - u_regs.flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 10044 20250 ) N ;
    - u_regs.flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 11124 20250 ) N ;
    - u_regs.flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 12204 20250 ) N ;
    - u_regs.flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 13284 20250 ) N ;
    - u_regs.flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 14364 20250 ) N ;
    - u_regs.flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 15444 20250 ) N ;
    - u_regs.flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 16524 20250 ) N ;
    - u_regs.flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 17604 20250 ) N ;
    - u_regs.flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 18684 20250 ) N ;
    - u_regs.flop_9 SDFHx1_ASAP7_75t_L + PLACED ( 19764 20250 ) N ;
    - u_regs.flop_10 SDFHx1_ASAP7_75t_L + PLACED ( 20844 20250 ) N ;
    - u_regs.flop_11 SDFHx1_ASAP7_75t_L + PLACED ( 21924 20250 ) N ;
    - u_regs.flop_12 SDFHx1_ASAP7_75t_L + PLACED ( 23004 20250 ) N ;
    - u_regs.flop_13 SDFHx1_ASAP7_75t_L + PLACED ( 24084 20250 ) N ;
    - u_regs.flop_14 SDFHx1_ASAP7_75t_L + PLACED ( 25164 20250 ) N ;
    - spare_0_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 60048 60480 ) N ;
    - spare_0_0_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 60264 60480 ) N ;
    - spare_0_1_flop SDFHx1_ASAP7_75t_L + FIXED ( 70038 60480 ) N ;
    - spare_1_1_flop SDFHx1_ASAP7_75t_L + FIXED ( 70038 80460 ) N ;
END COMPONENTS
PINS 16 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 99988 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 22000 99988 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 24000 99988 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 26000 99988 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 28000 99988 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 99988 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 32000 99988 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 34000 99988 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 36000 99988 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 38000 99988 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 99988 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 42000 99988 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 44000 99988 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 46000 99988 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 48000 99988 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 99988 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 30000 30000 ) ( 50000 50000 ) ;
END BLOCKAGES
NETS 17 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regs.flop_0 SI ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_regs.flop_1 SI ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_regs.flop_2 SI ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_regs.flop_3 SI ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_regs.flop_4 SI ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_regs.flop_5 SI ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_regs.flop_6 SI ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_regs.flop_7 SI ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_regs.flop_8 SI ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_regs.flop_9 SI ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_regs.flop_10 SI ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_regs.flop_11 SI ) ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_regs.flop_12 SI ) ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_regs.flop_13 SI ) ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_regs.flop_14 SI ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( spare_0_1_flop SI ) ;
    - spare_0_0_low ( spare_0_0_tie L ) ( spare_0_0_nand2 B ) ( spare_1_1_flop D ) ( spare_1_1_flop SE ) ( spare_1_1_flop SI ) ;
END NETS
END DESIGN
