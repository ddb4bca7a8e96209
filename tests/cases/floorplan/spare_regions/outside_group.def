VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ackgen ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW row_0 asap7sc7p5t 2160 2160 N DO 1700 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - state_bank_0 fakeram7_128x64 + FIXED ( 5000 20000 ) N ;
    - u_header.queue_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 70000 20250 ) N ;
    - u_header.out_valid DFFHQNx1_ASAP7_75t_L + PLACED ( 71620 20250 ) N ;
    - u_header.crc_0 XOR2x1_ASAP7_75t_L + PLACED ( 70000 40230 ) N ;
    - u_intake.route_0 NAND2x1_ASAP7_75t_L + PLACED ( 10000 49950 ) N ;
    - u_sched.encoder_0 NOR2x1_ASAP7_75t_L + PLACED ( 40000 70200 ) N ;
    - u_merge.entry_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 25000 10260 ) N ;
    - u_ring.shift_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 55000 10260 ) N ;
    - spare_0_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 72700 20520 ) N ;
    - spare_0_0_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 72916 20520 ) N ;
    - spare_1_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 72700 40500 ) N ;
    - spare_1_0_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 72916 40500 ) N ;
    - spare_2_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 12000 50220 ) N ;
    - spare_2_0_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 12216 50220 ) N ;
    - spare_3_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 42000 70470 ) N ;
    - spare_3_0_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 42216 70470 ) N ;
    - spare_4_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 27000 10530 ) N ;
    - spare_4_0_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 27216 10530 ) N ;
    - spare_5_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 57000 30510 ) N ;
    - spare_5_0_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 57216 30510 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 30000 30000 ) ( 54000 54000 ) ;
END BLOCKAGES
END DESIGN
