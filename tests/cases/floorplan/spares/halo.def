VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ackgen ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW row_0 asap7sc7p5t 2160 2160 N DO 1700 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - state_bank_0 fakeram7_128x64 + FIXED ( 5000 5000 ) N ;
    - spare_0_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 60048 60480 ) N ;
    - spare_0_0_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 60264 60480 ) N ;
    - spare_1_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 23004 10260 ) N ;
    - spare_1_0_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 22194 10260 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 30000 30000 ) ( 50000 50000 ) ;
END BLOCKAGES
END DESIGN
