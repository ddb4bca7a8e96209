VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ackgen ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW row_0 asap7sc7p5t 2160 2160 N DO 1700 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 2160 97570 FS DO 1700 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - blocked INVx1_ASAP7_75t_L + PLACED ( 40000 40230 ) N ;
    - free INVx1_ASAP7_75t_L + PLACED ( 60000 60480 ) N ;
    - state_bank_0 fakeram7_128x64 + FIXED ( 5000 5000 ) N ;
    - state_bank_1 fakeram7_128x64 + FIXED ( 5000 30000 ) N ;
    - context_bank_0 fakeram7_256x34 + FIXED ( 70000 5000 ) N ;
END COMPONENTS
PINS 6 ;
    - dec_data[0] + NET dec_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 10000 ) N ;
    - dec_data[1] + NET dec_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 30000 ) N ;
    - dec_data[2] + NET dec_data[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 20000 ) N ;
    - hdr_valid + NET hdr_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 99988 ) N ;
    - spare + NET spare + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 12 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 99988 ) N ;
END PINS
BLOCKAGES 6 ;
    - LAYER M1 RECT ( 30000 30000 ) ( 50000 50000 ) ;
    - LAYER M2 RECT ( 30000 30000 ) ( 50000 50000 ) ;
    - LAYER M3 RECT ( 30000 30000 ) ( 50000 50000 ) ;
    - LAYER M4 RECT ( 30000 30000 ) ( 50000 50000 ) ;
    - LAYER M5 RECT ( 30000 30000 ) ( 50000 50000 ) ;
    - PLACEMENT RECT ( 30000 30000 ) ( 50000 50000 ) ;
END BLOCKAGES
NETS 6 ;
    - dec_data[0] ( PIN dec_data[0] ) ( blocked A )
      + ROUTED M2 ( 25000 45036 ) ( 45000 * ) ;
    - dec_data[1] ( PIN dec_data[1] ) ;
    - dec_data[2] ( PIN dec_data[2] ) ;
    - hdr_valid ( PIN hdr_valid ) ( free Y ) ;
    - spare ( PIN spare ) ( free A ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
