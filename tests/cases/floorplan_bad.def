VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ancona_lsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_store_data_load0/u_bank_0_0/u_macro fakeregfile_32x46 + FIXED ( 40000 20000 ) FS ;
    - u_config/state_reg SDFHx1_ASAP7_75t_L + PLACED ( 20000 2430 ) FS ;
    - u_load_queue/valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 2430 ) FS ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 50000 0 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 52000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 54000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 56000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 58000 0 ) N ;
    - ld0_valid + NET ld0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + FIXED ( 100000 25000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -20000 ) ( 800 20000 )
        + FIXED ( 50000 25000 ) N ;
END PINS
NETS 5 ;
    - cfg_clk ( PIN cfg_clk ) ( u_config/state_reg CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_config/state_reg SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_config/state_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_config/state_reg QN ) + USE SIGNAL
      + ROUTED M8 ( 20000 2500 ) ( 58000 2500 ) ;
    - ld0_valid ( PIN ld0_valid ) ( u_load_queue/valid_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
