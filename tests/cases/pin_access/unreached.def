VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
    - u_ram testram + FIXED ( 5000 5000 ) FN ;
    - u_load BUFx2_ASAP7_75t_L + PLACED ( 20000 7000 ) N ;
    - u_drive BUFx2_ASAP7_75t_L + PLACED ( 20000 6000 ) N ;
END COMPONENTS
NETS 3 ;
    - n_in ( u_drive Y ) ( u_ram d_in ) + USE SIGNAL
      + ROUTED M4 ( 14988 6012 ) ( 20000 * )
      NEW M3 ( 20000 6012 ) ( * 6100 ) ;
    - n_out ( u_ram d_out ) ( u_load A ) + USE SIGNAL
      + ROUTED M4 ( 15500 7012 ) ( 20000 * ) ;
    - n_idle ( u_ram spare_out ) + USE SIGNAL ;
END NETS
END DESIGN
