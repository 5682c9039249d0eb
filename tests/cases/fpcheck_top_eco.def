# ============================================================================
# fpcheck_top_eco.def : small top after a spare ECO, for the self-test
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gpe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180036 400140 ) ;
ROW ROW_0 asap7sc7p5t 1080 392040 N DO 3200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 392310 FS DO 3200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 337770 N DO 3200 BY 1 STEP 54 0 ;
COMPONENTS 39 ;
    - u_lane\[0\].u_pair/u_sram fakeram_256x64 + FIXED ( 10800 343008 ) FN ;
    - u_lane\[0\].u_tile gpe_tile + FIXED ( 31536 343008 ) N ;
    - u_lane\[0\].u_prefix/u_sram fakeram7_256x32 + FIXED ( 163728 343008 ) N ;
    - u_lane\[1\].u_pair/u_sram fakeram_256x64 + FIXED ( 10800 294864 ) FN ;
    - u_lane\[1\].u_tile gpe_tile + FIXED ( 31536 294864 ) N ;
    - u_lane\[1\].u_prefix/u_sram fakeram7_256x32 + FIXED ( 163728 294864 ) N ;
    - u_lane\[2\].u_pair/u_sram fakeram_256x64 + FIXED ( 10800 246720 ) FN ;
    - u_lane\[2\].u_tile gpe_tile + FIXED ( 31536 246720 ) N ;
    - u_lane\[2\].u_prefix/u_sram fakeram7_256x32 + FIXED ( 163728 246720 ) N ;
    - u_lane\[3\].u_pair/u_sram fakeram_256x64 + FIXED ( 10800 198576 ) FN ;
    - u_lane\[3\].u_tile gpe_tile + FIXED ( 31536 198576 ) N ;
    - u_lane\[3\].u_prefix/u_sram fakeram7_256x32 + FIXED ( 163728 198576 ) N ;
    - u_lane\[4\].u_pair/u_sram fakeram_256x64 + FIXED ( 10800 150432 ) FN ;
    - u_lane\[4\].u_tile gpe_tile + FIXED ( 31536 150432 ) N ;
    - u_lane\[4\].u_prefix/u_sram fakeram7_256x32 + FIXED ( 163728 150432 ) N ;
    - u_lane\[5\].u_pair/u_sram fakeram_256x64 + FIXED ( 10800 102288 ) FN ;
    - u_lane\[5\].u_tile gpe_tile + FIXED ( 31536 102288 ) N ;
    - u_lane\[5\].u_prefix/u_sram fakeram7_256x32 + FIXED ( 163728 102288 ) N ;
    - u_lane\[6\].u_pair/u_sram fakeram_256x64 + FIXED ( 10800 54144 ) FN ;
    - u_lane\[6\].u_tile gpe_tile + FIXED ( 31536 54144 ) N ;
    - u_lane\[6\].u_prefix/u_sram fakeram7_256x32 + FIXED ( 163728 54144 ) N ;
    - u_lane\[7\].u_pair/u_sram fakeram_256x64 + FIXED ( 10800 6000 ) FN ;
    - u_lane\[7\].u_tile gpe_tile + FIXED ( 31536 6000 ) N ;
    - u_lane\[7\].u_prefix/u_sram fakeram7_256x32 + FIXED ( 163728 6000 ) N ;
    - u_ctrl/state_q\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 20034 392040 ) N ;
    - u_exchange/hop_buffer BUFx2_ASAP7_75t_R + PLACED ( 90018 337770 ) N ;
    - clkbuf_leaf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 21384 392040 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 392040 ) N ;
    - spare_g00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 30024 392040 ) N ;
    - spare_g00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 30186 392040 ) N ;
    - spare_g00_nand0 NAND2xp5_ASAP7_75t_R + FIXED ( 30348 392040 ) N ;
    - spare_g00_dff0 DFFHQNx1_ASAP7_75t_R + FIXED ( 30564 392040 ) N ;
    - spare_b00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 90018 392310 ) FS ;
    - spare_b00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 90180 392310 ) FS ;
    - spare_b00_inv0 INVx1_ASAP7_75t_R + FIXED ( 90342 392310 ) FS ;
    - spare_b00_nor0 NOR2xp33_ASAP7_75t_R + FIXED ( 90504 392310 ) FS ;
    - spare_b00_sdff0 SDFHx1_ASAP7_75t_R + FIXED ( 90720 392310 ) FS ;
    - spare_b00_sdff1 SDFHx1_ASAP7_75t_R + FIXED ( 92070 392310 ) FS ;
    - spare_b00_nand0 NAND2xp5_ASAP7_75t_R + FIXED ( 93420 392310 ) FS ;
END COMPONENTS
PINS 19 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 200070 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 198870 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 364000 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 196000 ) N ;
    - s_axis_tready + NET s_axis_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 195000 ) N ;
    - s_axis_tlast + NET s_axis_tlast + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 194000 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 179994 364000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 179994 196000 ) N ;
    - m_axis_tready + NET m_axis_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 179994 195000 ) N ;
    - m_axis_tlast + NET m_axis_tlast + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 179994 194000 ) N ;
    - fclk + NET fclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 400098 ) N ;
    - frst_n + NET frst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62000 400098 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 64000 400098 ) N ;
    - haddr[0] + NET haddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 66000 400098 ) N ;
    - hreadyout + NET hreadyout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 68000 400098 ) N ;
    - hrdata[0] + NET hrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70000 400098 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 64000 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 25000 0 ) ( 25000 400140 )
      NEW M8 800 + SHAPE STRIPE ( 0 30000 ) ( 180036 30000 )
      NEW M7 400 + SHAPE STRIPE ( 40000 0 ) ( 40000 400140 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 75000 0 ) ( 75000 400140 )
      NEW M8 800 + SHAPE STRIPE ( 0 80000 ) ( 180036 80000 ) ;
END SPECIALNETS
NETS 12 ;
    - clk ( PIN clk ) ( clkbuf_leaf_0_clk A ) + USE CLOCK
      + ROUTED M4 ( 0 200070 ) ( 21384 * ) M4_M3 ( * 392175 ) ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( u_ctrl/state_q\[0\]$_SDFF_PP0_ CLK ) ( spare_b00_sdff0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_ctrl/state_q\[0\]$_SDFF_PP0_ SE ) ( spare_b00_sdff0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ctrl/state_q\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - u_ctrl.state_q_n\[0\] ( u_ctrl/state_q\[0\]$_SDFF_PP0_ QN ) ( spare_b00_sdff0 SI ) ( spare_b00_nor0 A ) + USE SIGNAL ;
    - eco_batch_last_next ( spare_b00_nor0 Y ) ( spare_b00_sdff0 D ) + USE SIGNAL ;
    - u_ctrl.batch_last_of_job ( spare_b00_sdff0 QN ) ( spare_b00_inv0 A ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - u_ctrl.batch_last_n ( spare_b00_inv0 Y ) ( u_exchange/hop_buffer A ) + USE SIGNAL ;
    - spare_g00_low ( spare_g00_tielo L ) ( spare_g00_nand0 A ) ( spare_g00_dff0 CLK ) ( spare_g00_dff0 D ) + USE SIGNAL ;
    - spare_g00_high ( spare_g00_tiehi H ) ( spare_g00_nand0 B ) + USE SIGNAL ;
    - spare_b00_low ( spare_b00_tielo L ) ( spare_b00_nor0 B ) ( spare_b00_sdff1 CLK ) ( spare_b00_sdff1 D ) ( spare_b00_sdff1 SE ) ( spare_b00_sdff1 SI ) + USE SIGNAL ;
    - spare_b00_high ( spare_b00_tiehi H ) ( spare_b00_nand0 A ) ( spare_b00_nand0 B ) + USE SIGNAL ;
END NETS
END DESIGN
