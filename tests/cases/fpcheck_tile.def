# ============================================================================
# fpcheck_tile.def : small placed tile for the floorplan check self-test
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gpe_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 42120 ) ;
ROW ROW_0 asap7sc7p5t 405 20250 N DO 85 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 405 20520 FS DO 85 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 405 20790 N DO 85 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 405 21060 FS DO 85 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 405 21330 N DO 85 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 405 20250 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 405 20790 ) N ;
    - u_mul_a.a_q\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 513 20250 ) N ;
    - u_mul_a.a_q\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 1863 20250 ) N ;
    - u_mul_b.b_q\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 3213 20250 ) N ;
    - u_mul_b.b_q\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 405 20520 ) FS ;
    - exch_out_q\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 1755 20520 ) FS ;
    - exch_out_q\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 3105 20520 ) FS ;
    - state_q\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 513 20790 ) N ;
    - state_q\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 1863 20790 ) N ;
    - scan_in_buffer BUFx2_ASAP7_75t_R + PLACED ( 4563 20250 ) N ;
    - scan_out_buffer BUFx2_ASAP7_75t_R + PLACED ( 4455 20520 ) FS ;
    - spare_t00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 405 21060 ) FS ;
    - spare_t00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 567 21060 ) FS ;
    - spare_t00_nand0 NAND2xp5_ASAP7_75t_R + FIXED ( 729 21060 ) FS ;
    - spare_t00_inv0 INVx1_ASAP7_75t_R + FIXED ( 945 21060 ) FS ;
    - spare_t00_sdff0 SDFHx1_ASAP7_75t_R + FIXED ( 1107 21060 ) FS ;
    - spare_t01_tielo TIELOx1_ASAP7_75t_R + FIXED ( 2700 21060 ) FS ;
    - spare_t01_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 2862 21060 ) FS ;
    - spare_t01_nand0 NAND2xp5_ASAP7_75t_R + FIXED ( 3024 21060 ) FS ;
    - spare_t01_nor0 NOR2xp33_ASAP7_75t_R + FIXED ( 3240 21060 ) FS ;
END COMPONENTS
PINS 25 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 21060 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10000 ) N ;
    - in_pair[0] + NET in_pair[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 12000 ) N ;
    - pair_ce + NET pair_ce + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 14000 ) N ;
    - pair_rdata[0] + NET pair_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 16000 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 5358 10000 ) N ;
    - out_result[0] + NET out_result[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 5358 12000 ) N ;
    - out_stall + NET out_stall + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 5358 14000 ) N ;
    - prefix_we + NET prefix_we + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 5358 16000 ) N ;
    - exch_in_l1[64] + NET exch_in_l1[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1000 42078 ) N ;
    - exch_in_l3[0] + NET exch_in_l3[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 42078 ) N ;
    - exch_out[64] + NET exch_out[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 300 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 700 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1100 42 ) N ;
    - tile_id[0] + NET tile_id[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1500 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1900 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2300 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2700 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3100 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3500 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3900 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4300 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4700 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -2700 -144 ) ( 2700 144 )
        + FIXED ( 2700 2004 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -2700 -144 ) ( 2700 144 )
        + FIXED ( 2700 4704 ) N ;
END PINS
NETS 20 ;
    - clk ( PIN clk ) ( u_mul_a.a_q\[0\]$_SDFF_PP0_ CLK ) ( u_mul_a.a_q\[1\]$_SDFF_PP0_ CLK ) ( u_mul_b.b_q\[0\]$_SDFF_PP0_ CLK ) ( u_mul_b.b_q\[1\]$_SDFF_PP0_ CLK ) ( exch_out_q\[0\]$_SDFF_PP0_ CLK ) ( exch_out_q\[1\]$_SDFF_PP0_ CLK ) ( state_q\[0\]$_SDFF_PP0_ CLK ) ( state_q\[1\]$_SDFF_PP0_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_mul_a.a_q\[0\]$_SDFF_PP0_ SE ) ( u_mul_a.a_q\[1\]$_SDFF_PP0_ SE ) ( u_mul_b.b_q\[0\]$_SDFF_PP0_ SE ) ( u_mul_b.b_q\[1\]$_SDFF_PP0_ SE ) ( exch_out_q\[0\]$_SDFF_PP0_ SE ) ( exch_out_q\[1\]$_SDFF_PP0_ SE ) ( state_q\[0\]$_SDFF_PP0_ SE ) ( state_q\[1\]$_SDFF_PP0_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_buffer A ) + USE SIGNAL ;
    - scan_in_buffered ( scan_in_buffer Y ) ( u_mul_a.a_q\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - chain_0 ( u_mul_a.a_q\[0\]$_SDFF_PP0_ QN ) ( u_mul_a.a_q\[1\]$_SDFF_PP0_ SI ) ( u_mul_a.a_q\[1\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - scan_out[0] ( u_mul_a.a_q\[1\]$_SDFF_PP0_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_mul_b.b_q\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - chain_1 ( u_mul_b.b_q\[0\]$_SDFF_PP0_ QN ) ( u_mul_b.b_q\[1\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[1] ( u_mul_b.b_q\[1\]$_SDFF_PP0_ QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( exch_out_q\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - chain_2 ( exch_out_q\[0\]$_SDFF_PP0_ QN ) ( exch_out_q\[1\]$_SDFF_PP0_ SI ) ( PIN exch_out[64] ) + USE SIGNAL ;
    - scan_out_unbuffered ( exch_out_q\[1\]$_SDFF_PP0_ QN ) ( scan_out_buffer A ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_buffer Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( state_q\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - chain_3 ( state_q\[0\]$_SDFF_PP0_ QN ) ( state_q\[1\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out[3] ( state_q\[1\]$_SDFF_PP0_ QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - spare_t00_low ( spare_t00_tielo L ) ( spare_t00_nand0 A ) ( spare_t00_inv0 A ) ( spare_t00_sdff0 CLK ) ( spare_t00_sdff0 SE ) ( spare_t00_sdff0 SI ) + USE SIGNAL ;
    - spare_t00_high ( spare_t00_tiehi H ) ( spare_t00_nand0 B ) ( spare_t00_sdff0 D ) + USE SIGNAL ;
    - spare_t01_low ( spare_t01_tielo L ) ( spare_t01_nand0 A ) ( spare_t01_nor0 A ) + USE SIGNAL ;
    - spare_t01_high ( spare_t01_tiehi H ) ( spare_t01_nand0 B ) ( spare_t01_nor0 B ) + USE SIGNAL ;
END NETS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 2004 ) ( 5400 2004 )
      NEW M5 120 + SHAPE STRIPE ( 1200 0 ) ( 1200 42120 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 405 20520 ) ( 4995 20520 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 4704 ) ( 5400 4704 )
      NEW M5 120 + SHAPE STRIPE ( 2400 0 ) ( 2400 42120 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 405 20250 ) ( 4995 20250 ) ;
END SPECIALNETS
END DESIGN
