VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ttu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_R ;
    - buffer_0 BUFx2_ASAP7_75t_SL ;
    - buffer_1 BUFx2_ASAP7_75t_SL ;
    - inverter_0 INVx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
