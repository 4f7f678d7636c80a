VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ropc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 113346 95040 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2019 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 92610 FS DO 2019 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_array.g_half\[0\].u_low.u_macro fakeram_256x64 + FIXED ( 26136 2160 ) N ;
    - u_array.g_half\[1\].u_high.u_macro fakeram_256x64 + FIXED ( 80000 20000 ) N ;
    - near_macro INVx1_ASAP7_75t_L + PLACED ( 43200 2160 ) N ;
    - lone_flop SDFHx1_ASAP7_75t_R + PLACED ( 60000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 113334 40000 ) N ;
    - evict_valid + NET evict_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 40000 ) N ;
    - debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 113334 60000 ) N ;
END PINS
NETS 3 ;
    - req_valid ( PIN req_valid ) ( near_macro A ) ;
    - evict_valid ( PIN evict_valid ) ( near_macro Y ) ;
    - debug_out ( PIN debug_out ) ( lone_flop QN ) ;
END NETS
END DESIGN
