VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN die_short ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_inside INVx1_ASAP7_75t_R + PLACED ( 216 270 ) N ;
    - u_outside INVx1_ASAP7_75t_R + PLACED ( 1000 270 ) N ;
END COMPONENTS
END DESIGN
