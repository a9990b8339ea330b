VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ttu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 166540 112270 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 N DO 3010 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2000 2270 FS DO 3010 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 2000 110000 N DO 3010 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - buffer_0 BUFx2_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
