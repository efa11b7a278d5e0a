VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rrp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 591408 334800 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 10932 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 10932 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_slice0 rrp_slice + FIXED ( 864 4320 ) N ;
    - u_slice1 rrp_slice + FIXED ( 151200 4320 ) FS ;
END COMPONENTS
END DESIGN
