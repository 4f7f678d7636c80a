VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 140000 ) ;
ROW ROW_0 asap7sc7p5t 5000 5000 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 5000 5270 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_bank0 case_part + FIXED ( 10000 10000 ) N ;
    - u_bank1 case_part + FIXED ( 10000 70000 ) N ;
END COMPONENTS
END DESIGN
