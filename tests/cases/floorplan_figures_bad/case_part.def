VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1620 ) FS ;
    - r_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1080 ) FS ;
    - r_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1080 ) FS ;
    - r_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1080 ) FS ;
    - r_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 1080 ) FS ;
    - r_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1350 ) N ;
    - r_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1350 ) N ;
    - r_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1350 ) N ;
    - r_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 1350 ) N ;
    - r_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1620 ) FS ;
    - r_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1620 ) FS ;
    - r_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1620 ) FS ;
    - r_11 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 1620 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1188 1890 ) N ;
    - decap_0 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 2484 1890 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3672 1890 ) N ;
END COMPONENTS
END DESIGN
