VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN marias_brg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 164320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2962 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 101790 FS DO 2962 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_ring0 fakeram_256x128 + FIXED ( 10368 8640 ) N ;
    - u_ring1 fakeram_256x128 + FIXED ( 37152 8640 ) N ;
    - u_ring2 fakeram_256x128 + FIXED ( 61776 8640 ) FN ;
    - u_ring3 fakeram_256x128 + FIXED ( 88560 8640 ) N ;
    - u_wbuf0 fakeram7_64x256 + FIXED ( 40176 60480 ) N ;
    - u_wbuf1 fakeram7_64x256 + FIXED ( 108432 3240 ) FN ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 27540 2160 ) N ;
    - u_sync_stage1 SDFHx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 107622 2160 ) N ;
END COMPONENTS
PINS 8 ;
    - ctl_rx_data[0] + NET ctl_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 30012 104272 ) N ;
    - ctl_rx_data[1] + NET ctl_rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 20028 0 ) N ;
    - ctl_rx_data[2] + NET ctl_rx_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 25020 0 ) N ;
    - noc_e_in[0] + NET noc_e_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 52236 ) E ;
    - clk_tl + NET clk_tl + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 2004 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 80028 ) E ;
    - rst_tl_n + NET rst_tl_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 20028 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 90012 ) E ;
END PINS
NETS 8 ;
    - ctl_rx_data[0] ( PIN ctl_rx_data[0] ) ;
    - ctl_rx_data[1] ( PIN ctl_rx_data[1] ) ;
    - ctl_rx_data[2] ( PIN ctl_rx_data[2] ) ;
    - noc_e_in[0] ( PIN noc_e_in[0] ) ;
    - clk_tl ( PIN clk_tl ) ( u_flop CLK ) ( u_sync_stage1 CLK ) ;
    - scan_en ( PIN scan_en ) ( u_sync_stage1 SE ) ;
    - rst_tl_n ( PIN rst_tl_n ) ( u_sync_stage1 D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync_stage1 QN ) ;
END NETS
END DESIGN
