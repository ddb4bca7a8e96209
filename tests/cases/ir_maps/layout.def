VERSION 5.8 ;
DESIGN ackgen ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56000 40000 ) ;
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 34000 22000 ) ( 46000 34000 ) ;
END BLOCKAGES
END DESIGN
