# Broken floorplan for the floorplan check: u_log turned MX, a buffer in the halo of u_delay,
# and s_axis_tvalid on the north edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1550400 1171800 ) ;
ROW ROW_0 CoreSite 40320 11340 N DO 3125 BY 1 STEP 480 0 ;
ROW ROW_303 CoreSite 40320 1156680 FS DO 3125 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_delay.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 40320 11340 ) FS ;
    - u_gen\[0\].u_pulse.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 40320 230580 ) N ;
    - u_gen\[1\].u_pulse.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 40320 302400 ) FS ;
    - u_log.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 40320 449820 ) FS ;
    - u_hist0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 40320 521640 ) FS ;
    - u_hist1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 40320 740880 ) N ;
    - in_halo sg13g2_buf_1 + PLACED ( 716160 75600 ) N ;
    - clear sg13g2_buf_1 + PLACED ( 1200000 600480 ) N ;
    - input_register sg13g2_dfrbpq_1 + PLACED ( 70560 185220 ) N ;
END COMPONENTS
PINS 8 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 300000 1171440 ) N ;
    - sf_strobe + NET sf_strobe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 184380 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1550040 408240 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 506400 1171440 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1031520 1171440 ) N ;
    - obs_in_valid + NET obs_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 884640 1171440 ) N ;
    - obs_out_valid + NET obs_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 882720 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 924960 360 ) N ;
END PINS
END DESIGN
