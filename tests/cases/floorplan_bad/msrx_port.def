VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN msrx_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 115560 110160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2100 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 1080 108810 N DO 2100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_sc_lookup.u_key0.u_macro fakeregfile_64x64 + FIXED ( 16200 11880 ) S ;
    - u_sc_lookup.u_key1.u_macro fakeregfile_64x64 + PLACED ( 40716 11880 ) N ;
    - head_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 25000 20000 ) N ;
    - head_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 60000 5000 ) N ;
END COMPONENTS
PINS 4 ;
    - mac_head_data[0] + NET mac_head_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 50000 110112 ) S ;
    - mac_head_data[1] + NET mac_head_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 117000 0 ) N ;
    - desc_valid + NET desc_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 48 )
        + PLACED ( 60000 110112 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -56700 -144 ) ( 56700 144 )
        + FIXED ( 57780 55080 ) N ;
END PINS
END DESIGN
