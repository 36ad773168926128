VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cut_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 500 BY 1 STEP 54 0 ;
PINS 1 ;
    - xin + NET xin + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 1 ;
    - xin ( PIN xin ) ( _102_ A ) + USE SIGNAL ;
END NETS
END DESIGN
