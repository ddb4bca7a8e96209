VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ackgen ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 58320 ) ;
ROW row_0 asap7sc7p5t 2160 2160 N DO 1120 BY 1 STEP 54 0 ;
ROW row_199 asap7sc7p5t 2160 55890 FS DO 1120 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - state_bank_0 fakeram7_128x64 + FIXED ( 2160 2160 ) N ;
    - state_bank_1 fakeram7_128x64 + FIXED ( 2160 24840 ) N ;
    - state_bank_2 fakeram7_128x64 + FIXED ( 18880 2160 ) N ;
    - state_bank_3 fakeram7_128x64 + FIXED ( 18880 24840 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 36000 30000 ) ( 60000 54000 ) ;
END BLOCKAGES
END DESIGN
