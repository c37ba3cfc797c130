# Floorplan case of the wide-tag derivative: one tag and four bitmap SRAMs in a row under the north edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdt_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160758 160650 ) ;
ROW ROW_BOTTOM asap7sc7p5t 104652 2160 FS DO 999 BY 1 STEP 54 0 ;
ROW ROW_WEST asap7sc7p5t 2160 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_TOP asap7sc7p5t 135432 158220 FS DO 450 BY 1 STEP 54 0 ;
ROW ROW_CHANNEL_0 asap7sc7p5t 20898 19980 FS DO 132 BY 1 STEP 54 0 ;
ROW ROW_CHANNEL_1 asap7sc7p5t 48816 19980 FS DO 132 BY 1 STEP 54 0 ;
ROW ROW_CHANNEL_2 asap7sc7p5t 76734 19980 FS DO 132 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - g_way[0].u_bitmap.u_macro fakeram_256x128 + FIXED ( 2160 73440 ) FN ;
    - g_way[1].u_bitmap.u_macro fakeram_256x128 + FIXED ( 26892 73440 ) FN ;
    - g_way[2].u_bitmap.u_macro fakeram_256x128 + FIXED ( 51624 73440 ) FN ;
    - g_way[3].u_bitmap.u_macro fakeram_256x128 + FIXED ( 76356 73440 ) FN ;
    - u_tag_store.u_tag.u_macro fakeram7_256x256 + FIXED ( 101088 73440 ) FN ;
    - tap_bottom TAPCELL_ASAP7_75t_L + FIXED ( 104652 2160 ) FS ;
    - tap_top TAPCELL_ASAP7_75t_L + FIXED ( 135432 158220 ) N ;
    - chain_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 106652 2160 ) FS ;
    - chain_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 108272 2160 ) FS ;
    - chain_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 109892 2160 ) FS ;
    - chain_flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 111512 2160 ) FS ;
    - chain_flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 113132 2160 ) FS ;
    - chain_flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 114752 2160 ) FS ;
    - chain_flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 116372 2160 ) FS ;
    - chain_flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 117992 2160 ) FS ;
    - scan_buffer BUFx2_ASAP7_75t_L + PLACED ( 119612 2160 ) FS ;
    - spare_1_sdfh_0 SDFHx1_ASAP7_75t_L + PLACED ( 124472 2160 ) FS ;
    - spare_1_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 126092 2160 ) FS ;
END COMPONENTS
PINS 23 ;
    - ack_credit + NET ack_credit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 160662 156444 ) N ;
    - thru_outer_ack_credit + NET thru_outer_ack_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 156444 ) N ;
    - thru_spine_ack_credit + NET thru_spine_ack_credit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 160662 96444 ) N ;
    - ack_valid + NET ack_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 160662 156348 ) N ;
    - thru_outer_ack_valid + NET thru_outer_ack_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 156348 ) N ;
    - thru_spine_ack_valid + NET thru_spine_ack_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 160662 96348 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 160662 156252 ) N ;
    - thru_outer_res_valid + NET thru_outer_res_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 156252 ) N ;
    - thru_spine_res_valid + NET thru_spine_res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 160662 96252 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 160662 156156 ) N ;
    - thru_outer_req_valid + NET thru_outer_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 156156 ) N ;
    - thru_spine_req_valid + NET thru_spine_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 160662 96156 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -96 ) ( 9 96 )
        + PLACED ( 80361 96 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -96 ) ( 9 96 )
        + PLACED ( 79857 96 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -96 ) ( 9 96 )
        + PLACED ( 80865 96 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -96 ) ( 9 96 )
        + PLACED ( 79353 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -96 ) ( 9 96 )
        + PLACED ( 81369 96 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -96 ) ( 9 96 )
        + PLACED ( 78849 96 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -96 ) ( 9 96 )
        + PLACED ( 81873 96 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -96 ) ( 9 96 )
        + PLACED ( 78345 96 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -96 ) ( 9 96 )
        + PLACED ( 82377 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -96 ) ( 9 96 )
        + PLACED ( 77841 96 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -96 ) ( 9 96 )
        + PLACED ( 82881 96 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 107100 ) ( 160758 160650 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 2160 3510 ) ( 158598 3510 )
      NEW M5 120 + SHAPE STRIPE ( 3510 2160 ) ( 3510 158490 ) ;
    - VSS + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 2160 3894 ) ( 158598 3894 )
      NEW M5 120 + SHAPE STRIPE ( 3702 2160 ) ( 3702 158490 ) ;
END SPECIALNETS
NETS 15 ;
    - clk ( PIN clk ) ( chain_flop_0 CLK ) ( chain_flop_1 CLK ) ( chain_flop_2 CLK ) ( chain_flop_3 CLK ) ( chain_flop_4 CLK ) ( chain_flop_5 CLK ) ( chain_flop_6 CLK ) ( chain_flop_7 CLK ) ;
    - scan_en ( PIN scan_en ) ( chain_flop_0 SE ) ( chain_flop_1 SE ) ( chain_flop_2 SE ) ( chain_flop_3 SE ) ( chain_flop_4 SE ) ( chain_flop_5 SE ) ( chain_flop_6 SE ) ( chain_flop_7 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop_0 SI ) ;
    - chain_flop_0_q ( chain_flop_0 QN ) ( chain_flop_1 SI ) ;
    - chain_flop_1_q ( chain_flop_1 QN ) ( scan_buffer A ) ;
    - scan_out[0] ( scan_buffer Y ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_flop_2 SI ) ;
    - chain_flop_2_q ( chain_flop_2 QN ) ( chain_flop_3 SI ) ;
    - scan_out[1] ( chain_flop_3 QN ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_flop_4 SI ) ;
    - chain_flop_4_q ( chain_flop_4 QN ) ( chain_flop_5 SI ) ;
    - scan_out[2] ( chain_flop_5 QN ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_flop_6 SI ) ;
    - chain_flop_6_q ( chain_flop_6 QN ) ( chain_flop_7 SI ) ;
    - scan_out[3] ( chain_flop_7 QN ) ( PIN scan_out[3] ) ;
    - spare_1_low_0 ( spare_1_tie_0 L ) ( spare_1_sdfh_0 CLK ) ( spare_1_sdfh_0 D ) ( spare_1_sdfh_0 SE ) ( spare_1_sdfh_0 SI ) ;
END NETS
END DESIGN
