VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 1 ;
    - _100_ INVx2_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - a ( PIN a ) ( _100_ A ) + USE SIGNAL ;
    - y ( PIN y ) ( _100_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
