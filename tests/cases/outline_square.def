VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ttu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 290 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - buffer_0 BUFx2_ASAP7_75t_R ;
    - buffer_1 BUFx2_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
