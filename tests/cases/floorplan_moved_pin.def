VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdp_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17388 32400 ) ;
COMPONENTS 9 ;
    - u_sram fakeregfile_64x64 + FIXED ( 4104 2160 ) N + HALO 2000 1080 2000 1080 ;
    - scan_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 864 1080 ) N ;
    - scan_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - scan_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 1944 1080 ) N ;
    - scan_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 2484 1080 ) N ;
    - scan_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - scan_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 3564 1080 ) N ;
    - scan_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
    - scan_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 4644 1080 ) N ;
END COMPONENTS
PINS 20 ;
    - phy_sym[0] + NET phy_sym[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 2000 32400 ) S ;
    - phy_sym[1] + NET phy_sym[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 3000 0 ) N ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 8000 0 ) N ;
    - rd_data[0] + NET rd_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 8800 32400 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 2400 32400 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 2800 32400 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 3200 32400 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 3600 32400 ) S ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 4000 32400 ) S ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 4400 32400 ) S ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 4800 32400 ) S ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 5200 32400 ) S ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 5600 32400 ) S ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 6000 32400 ) S ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 6400 32400 ) S ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 6800 32400 ) S ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 7200 32400 ) S ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 7600 32400 ) S ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 8000 32400 ) S ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + FIXED ( 8400 32400 ) S ;
END PINS
NETS 16 ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_flop_0 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_flop_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_flop_1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( scan_flop_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_flop_2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( scan_flop_3 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_flop_3 QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( scan_flop_4 SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( scan_flop_4 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( scan_flop_5 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( scan_flop_5 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( scan_flop_6 SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( scan_flop_6 QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( scan_flop_7 SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( scan_flop_7 QN ) + USE SIGNAL ;
END NETS
END DESIGN
