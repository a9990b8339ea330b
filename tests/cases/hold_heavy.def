VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ttu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - launch DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - hold5 HB4xp67_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - capture DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
    - chain SDFHx1_ASAP7_75t_R + PLACED ( 11880 2160 ) N ;
    - hold6 HB1xp67_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
    - hold7 HB1xp67_ASAP7_75t_R + PLACED ( 14040 2160 ) N ;
    - sram fakeregfile_128x64 + FIXED ( 20000 4320 ) N ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 16200 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - sclk + NET sclk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2300 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2500 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 2500 ) N ;
END PINS
NETS 11 ;
    - sclk ( PIN sclk ) ( launch CLK ) ( capture CLK ) ( chain CLK ) ( sram wclk ) + USE SIGNAL ;
    - d ( PIN d ) ( launch D ) ( chain D ) ( chain SE ) + USE SIGNAL ;
    - n0 ( launch QN ) ( hold1 A ) ( hold6 A ) ( hold7 A ) + USE SIGNAL ;
    - n1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - n2 ( hold2 Y ) ( hold3 A ) + USE SIGNAL ;
    - n3 ( hold3 Y ) ( hold4 A ) + USE SIGNAL ;
    - n4 ( hold4 Y ) ( hold5 A ) + USE SIGNAL ;
    - n5 ( hold5 Y ) ( capture D ) + USE SIGNAL ;
    - n6 ( hold6 Y ) ( chain SI ) + USE SIGNAL ;
    - n7 ( hold7 Y ) ( sram wdata_in[0] ) + USE SIGNAL ;
    - q ( capture QN ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
