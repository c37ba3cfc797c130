VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - _100_ INVx2_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 5400 5400 ) N ;
    - spare_0_sdfh_0 SDFHx1_ASAP7_75t_L + PLACED ( 5724 5400 ) N ;
    - spare_0_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 7074 5400 ) N ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - a ( PIN a ) ( _100_ A ) + USE SIGNAL ;
    - b ( PIN b ) + USE SIGNAL ;
    - a_n ( _100_ Y ) ( spare_0_nand2_0 A ) + USE SIGNAL ;
    - y ( PIN y ) ( spare_0_nand2_0 Y ) + USE SIGNAL ;
    - spare_0_low_0 ( spare_0_tie_0 L ) ( spare_0_nand2_0 B ) ( spare_0_sdfh_0 CLK ) ( spare_0_sdfh_0 D ) ( spare_0_sdfh_0 SE )
      ( spare_0_sdfh_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
