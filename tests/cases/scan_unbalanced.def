VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ttu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 163620 109080 ) ;
ROW ROW_0 asap7sc7p5t 3240 2160 N DO 2910 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 3240 2430 FS DO 2910 BY 1 STEP 54 0 ;
ROW ROW_387 asap7sc7p5t 3240 106650 FS DO 2910 BY 1 STEP 54 0 ;
COMPONENTS 82 ;
    - chain0_flop0 SDFHx1_ASAP7_75t_R ;
    - chain0_flop1 SDFHx1_ASAP7_75t_R ;
    - chain0_flop2 SDFHx1_ASAP7_75t_R ;
    - chain0_flop3 SDFHx1_ASAP7_75t_R ;
    - chain0_flop4 SDFHx1_ASAP7_75t_R ;
    - chain0_flop5 SDFHx1_ASAP7_75t_R ;
    - chain0_flop6 SDFHx1_ASAP7_75t_R ;
    - chain0_flop7 SDFHx1_ASAP7_75t_R ;
    - chain0_flop8 SDFHx1_ASAP7_75t_R ;
    - chain0_flop9 SDFHx1_ASAP7_75t_R ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R ;
    - chain1_flop0 SDFHx1_ASAP7_75t_R ;
    - chain1_flop1 SDFHx1_ASAP7_75t_R ;
    - chain1_flop2 SDFHx1_ASAP7_75t_R ;
    - chain1_flop3 SDFHx1_ASAP7_75t_R ;
    - chain1_flop4 SDFHx1_ASAP7_75t_R ;
    - chain1_flop5 SDFHx1_ASAP7_75t_R ;
    - chain1_flop6 SDFHx1_ASAP7_75t_R ;
    - chain1_flop7 SDFHx1_ASAP7_75t_R ;
    - chain1_flop8 SDFHx1_ASAP7_75t_R ;
    - chain1_flop9 SDFHx1_ASAP7_75t_R ;
    - scan_out_gate_1 AND2x2_ASAP7_75t_R ;
    - chain2_flop0 SDFHx1_ASAP7_75t_R ;
    - chain2_flop1 SDFHx1_ASAP7_75t_R ;
    - chain2_flop2 SDFHx1_ASAP7_75t_R ;
    - chain2_flop3 SDFHx1_ASAP7_75t_R ;
    - chain2_flop4 SDFHx1_ASAP7_75t_R ;
    - chain2_flop5 SDFHx1_ASAP7_75t_R ;
    - chain2_flop6 SDFHx1_ASAP7_75t_R ;
    - chain2_flop7 SDFHx1_ASAP7_75t_R ;
    - chain2_flop8 SDFHx1_ASAP7_75t_R ;
    - chain2_flop9 SDFHx1_ASAP7_75t_R ;
    - scan_out_gate_2 AND2x2_ASAP7_75t_R ;
    - chain3_flop0 SDFHx1_ASAP7_75t_R ;
    - chain3_flop1 SDFHx1_ASAP7_75t_R ;
    - chain3_flop2 SDFHx1_ASAP7_75t_R ;
    - chain3_flop3 SDFHx1_ASAP7_75t_R ;
    - chain3_flop4 SDFHx1_ASAP7_75t_R ;
    - chain3_flop5 SDFHx1_ASAP7_75t_R ;
    - chain3_flop6 SDFHx1_ASAP7_75t_R ;
    - chain3_flop7 SDFHx1_ASAP7_75t_R ;
    - chain3_flop8 SDFHx1_ASAP7_75t_R ;
    - chain3_flop9 SDFHx1_ASAP7_75t_R ;
    - scan_out_gate_3 AND2x2_ASAP7_75t_R ;
    - chain4_flop0 SDFHx1_ASAP7_75t_R ;
    - chain4_flop1 SDFHx1_ASAP7_75t_R ;
    - chain4_flop2 SDFHx1_ASAP7_75t_R ;
    - chain4_flop3 SDFHx1_ASAP7_75t_R ;
    - chain4_flop4 SDFHx1_ASAP7_75t_R ;
    - chain4_flop5 SDFHx1_ASAP7_75t_R ;
    - chain4_flop6 SDFHx1_ASAP7_75t_R ;
    - chain4_flop7 SDFHx1_ASAP7_75t_R ;
    - chain4_flop8 SDFHx1_ASAP7_75t_R ;
    - chain4_flop9 SDFHx1_ASAP7_75t_R ;
    - scan_out_gate_4 AND2x2_ASAP7_75t_R ;
    - chain5_flop0 SDFHx1_ASAP7_75t_R ;
    - chain5_flop1 SDFHx1_ASAP7_75t_R ;
    - chain5_flop2 SDFHx1_ASAP7_75t_R ;
    - chain5_flop3 SDFHx1_ASAP7_75t_R ;
    - chain5_flop4 SDFHx1_ASAP7_75t_R ;
    - chain5_flop5 SDFHx1_ASAP7_75t_R ;
    - chain5_flop6 SDFHx1_ASAP7_75t_R ;
    - chain5_flop7 SDFHx1_ASAP7_75t_R ;
    - chain5_flop8 SDFHx1_ASAP7_75t_R ;
    - chain5_flop9 SDFHx1_ASAP7_75t_R ;
    - scan_out_gate_5 AND2x2_ASAP7_75t_R ;
    - chain6_flop0 SDFHx1_ASAP7_75t_R ;
    - chain6_flop1 SDFHx1_ASAP7_75t_R ;
    - chain6_flop2 SDFHx1_ASAP7_75t_R ;
    - chain6_flop3 SDFHx1_ASAP7_75t_R ;
    - chain6_flop4 SDFHx1_ASAP7_75t_R ;
    - chain6_flop5 SDFHx1_ASAP7_75t_R ;
    - chain6_flop6 SDFHx1_ASAP7_75t_R ;
    - chain6_flop7 SDFHx1_ASAP7_75t_R ;
    - chain6_flop8 SDFHx1_ASAP7_75t_R ;
    - chain6_flop9 SDFHx1_ASAP7_75t_R ;
    - scan_out_gate_6 AND2x2_ASAP7_75t_R ;
    - chain7_flop0 SDFHx1_ASAP7_75t_R ;
    - chain7_flop1 SDFHx1_ASAP7_75t_R ;
    - chain7_flop2 SDFHx1_ASAP7_75t_R ;
    - chain7_flop3 SDFHx1_ASAP7_75t_R ;
    - scan_out_gate_7 AND2x2_ASAP7_75t_R ;
END COMPONENTS
PINS 19 ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 32160 ) E ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 34320 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 36480 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 38640 ) E ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 40800 ) E ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 42960 ) E ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 45120 ) E ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 47280 ) E ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 49440 ) E ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 51600 ) E ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 53760 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 55920 ) E ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 58080 ) E ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 60240 ) E ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 62400 ) E ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 64560 ) E ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 66720 ) E ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 68880 ) E ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 71040 ) E ;
END PINS
NETS 93 ;
    - scan_clk ( PIN scan_clk ) ( chain0_flop0 CLK ) ( chain0_flop1 CLK ) ( chain0_flop2 CLK ) ( chain0_flop3 CLK ) ( chain0_flop4 CLK ) ( chain0_flop5 CLK ) ( chain0_flop6 CLK ) ( chain0_flop7 CLK ) ( chain0_flop8 CLK ) ( chain0_flop9 CLK ) ( chain1_flop0 CLK ) ( chain1_flop1 CLK ) ( chain1_flop2 CLK ) ( chain1_flop3 CLK ) ( chain1_flop4 CLK ) ( chain1_flop5 CLK ) ( chain1_flop6 CLK ) ( chain1_flop7 CLK ) ( chain1_flop8 CLK ) ( chain1_flop9 CLK ) ( chain2_flop0 CLK ) ( chain2_flop1 CLK ) ( chain2_flop2 CLK ) ( chain2_flop3 CLK ) ( chain2_flop4 CLK ) ( chain2_flop5 CLK ) ( chain2_flop6 CLK ) ( chain2_flop7 CLK ) ( chain2_flop8 CLK ) ( chain2_flop9 CLK ) ( chain3_flop0 CLK ) ( chain3_flop1 CLK ) ( chain3_flop2 CLK ) ( chain3_flop3 CLK ) ( chain3_flop4 CLK ) ( chain3_flop5 CLK ) ( chain3_flop6 CLK ) ( chain3_flop7 CLK ) ( chain3_flop8 CLK ) ( chain3_flop9 CLK ) ( chain4_flop0 CLK ) ( chain4_flop1 CLK ) ( chain4_flop2 CLK ) ( chain4_flop3 CLK ) ( chain4_flop4 CLK ) ( chain4_flop5 CLK ) ( chain4_flop6 CLK ) ( chain4_flop7 CLK ) ( chain4_flop8 CLK ) ( chain4_flop9 CLK ) ( chain5_flop0 CLK ) ( chain5_flop1 CLK ) ( chain5_flop2 CLK ) ( chain5_flop3 CLK ) ( chain5_flop4 CLK ) ( chain5_flop5 CLK ) ( chain5_flop6 CLK ) ( chain5_flop7 CLK ) ( chain5_flop8 CLK ) ( chain5_flop9 CLK ) ( chain6_flop0 CLK ) ( chain6_flop1 CLK ) ( chain6_flop2 CLK ) ( chain6_flop3 CLK ) ( chain6_flop4 CLK ) ( chain6_flop5 CLK ) ( chain6_flop6 CLK ) ( chain6_flop7 CLK ) ( chain6_flop8 CLK ) ( chain6_flop9 CLK ) ( chain7_flop0 CLK ) ( chain7_flop1 CLK ) ( chain7_flop2 CLK ) ( chain7_flop3 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_flop0 SE ) ( chain0_flop1 SE ) ( chain0_flop2 SE ) ( chain0_flop3 SE ) ( chain0_flop4 SE ) ( chain0_flop5 SE ) ( chain0_flop6 SE ) ( chain0_flop7 SE ) ( chain0_flop8 SE ) ( chain0_flop9 SE ) ( chain1_flop0 SE ) ( chain1_flop1 SE ) ( chain1_flop2 SE ) ( chain1_flop3 SE ) ( chain1_flop4 SE ) ( chain1_flop5 SE ) ( chain1_flop6 SE ) ( chain1_flop7 SE ) ( chain1_flop8 SE ) ( chain1_flop9 SE ) ( chain2_flop0 SE ) ( chain2_flop1 SE ) ( chain2_flop2 SE ) ( chain2_flop3 SE ) ( chain2_flop4 SE ) ( chain2_flop5 SE ) ( chain2_flop6 SE ) ( chain2_flop7 SE ) ( chain2_flop8 SE ) ( chain2_flop9 SE ) ( chain3_flop0 SE ) ( chain3_flop1 SE ) ( chain3_flop2 SE ) ( chain3_flop3 SE ) ( chain3_flop4 SE ) ( chain3_flop5 SE ) ( chain3_flop6 SE ) ( chain3_flop7 SE ) ( chain3_flop8 SE ) ( chain3_flop9 SE ) ( chain4_flop0 SE ) ( chain4_flop1 SE ) ( chain4_flop2 SE ) ( chain4_flop3 SE ) ( chain4_flop4 SE ) ( chain4_flop5 SE ) ( chain4_flop6 SE ) ( chain4_flop7 SE ) ( chain4_flop8 SE ) ( chain4_flop9 SE ) ( chain5_flop0 SE ) ( chain5_flop1 SE ) ( chain5_flop2 SE ) ( chain5_flop3 SE ) ( chain5_flop4 SE ) ( chain5_flop5 SE ) ( chain5_flop6 SE ) ( chain5_flop7 SE ) ( chain5_flop8 SE ) ( chain5_flop9 SE ) ( chain6_flop0 SE ) ( chain6_flop1 SE ) ( chain6_flop2 SE ) ( chain6_flop3 SE ) ( chain6_flop4 SE ) ( chain6_flop5 SE ) ( chain6_flop6 SE ) ( chain6_flop7 SE ) ( chain6_flop8 SE ) ( chain6_flop9 SE ) ( chain7_flop0 SE ) ( chain7_flop1 SE ) ( chain7_flop2 SE ) ( chain7_flop3 SE ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( scan_out_gate_0 B ) ( scan_out_gate_1 B ) ( scan_out_gate_2 B ) ( scan_out_gate_3 B ) ( scan_out_gate_4 B ) ( scan_out_gate_5 B ) ( scan_out_gate_6 B ) ( scan_out_gate_7 B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) + USE SIGNAL ;
    - chain0_net0 ( chain0_flop0 QN ) ( chain0_flop1 SI ) + USE SIGNAL ;
    - chain0_net1 ( chain0_flop1 QN ) ( chain0_flop2 SI ) + USE SIGNAL ;
    - chain0_net2 ( chain0_flop2 QN ) ( chain0_flop3 SI ) + USE SIGNAL ;
    - chain0_net3 ( chain0_flop3 QN ) ( chain0_flop4 SI ) + USE SIGNAL ;
    - chain0_net4 ( chain0_flop4 QN ) ( chain0_flop5 SI ) + USE SIGNAL ;
    - chain0_net5 ( chain0_flop5 QN ) ( chain0_flop6 SI ) + USE SIGNAL ;
    - chain0_net6 ( chain0_flop6 QN ) ( chain0_flop7 SI ) + USE SIGNAL ;
    - chain0_net7 ( chain0_flop7 QN ) ( chain0_flop8 SI ) + USE SIGNAL ;
    - chain0_net8 ( chain0_flop8 QN ) ( chain0_flop9 SI ) + USE SIGNAL ;
    - chain0_end ( chain0_flop9 QN ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_gate_0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) + USE SIGNAL ;
    - chain1_net0 ( chain1_flop0 QN ) ( chain1_flop1 SI ) + USE SIGNAL ;
    - chain1_net1 ( chain1_flop1 QN ) ( chain1_flop2 SI ) + USE SIGNAL ;
    - chain1_net2 ( chain1_flop2 QN ) ( chain1_flop3 SI ) + USE SIGNAL ;
    - chain1_net3 ( chain1_flop3 QN ) ( chain1_flop4 SI ) + USE SIGNAL ;
    - chain1_net4 ( chain1_flop4 QN ) ( chain1_flop5 SI ) + USE SIGNAL ;
    - chain1_net5 ( chain1_flop5 QN ) ( chain1_flop6 SI ) + USE SIGNAL ;
    - chain1_net6 ( chain1_flop6 QN ) ( chain1_flop7 SI ) + USE SIGNAL ;
    - chain1_net7 ( chain1_flop7 QN ) ( chain1_flop8 SI ) + USE SIGNAL ;
    - chain1_net8 ( chain1_flop8 QN ) ( chain1_flop9 SI ) + USE SIGNAL ;
    - chain1_end ( chain1_flop9 QN ) ( scan_out_gate_1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_gate_1 Y ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop0 SI ) + USE SIGNAL ;
    - chain2_net0 ( chain2_flop0 QN ) ( chain2_flop1 SI ) + USE SIGNAL ;
    - chain2_net1 ( chain2_flop1 QN ) ( chain2_flop2 SI ) + USE SIGNAL ;
    - chain2_net2 ( chain2_flop2 QN ) ( chain2_flop3 SI ) + USE SIGNAL ;
    - chain2_net3 ( chain2_flop3 QN ) ( chain2_flop4 SI ) + USE SIGNAL ;
    - chain2_net4 ( chain2_flop4 QN ) ( chain2_flop5 SI ) + USE SIGNAL ;
    - chain2_net5 ( chain2_flop5 QN ) ( chain2_flop6 SI ) + USE SIGNAL ;
    - chain2_net6 ( chain2_flop6 QN ) ( chain2_flop7 SI ) + USE SIGNAL ;
    - chain2_net7 ( chain2_flop7 QN ) ( chain2_flop8 SI ) + USE SIGNAL ;
    - chain2_net8 ( chain2_flop8 QN ) ( chain2_flop9 SI ) + USE SIGNAL ;
    - chain2_end ( chain2_flop9 QN ) ( scan_out_gate_2 A ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_out_gate_2 Y ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop0 SI ) + USE SIGNAL ;
    - chain3_net0 ( chain3_flop0 QN ) ( chain3_flop1 SI ) + USE SIGNAL ;
    - chain3_net1 ( chain3_flop1 QN ) ( chain3_flop2 SI ) + USE SIGNAL ;
    - chain3_net2 ( chain3_flop2 QN ) ( chain3_flop3 SI ) + USE SIGNAL ;
    - chain3_net3 ( chain3_flop3 QN ) ( chain3_flop4 SI ) + USE SIGNAL ;
    - chain3_net4 ( chain3_flop4 QN ) ( chain3_flop5 SI ) + USE SIGNAL ;
    - chain3_net5 ( chain3_flop5 QN ) ( chain3_flop6 SI ) + USE SIGNAL ;
    - chain3_net6 ( chain3_flop6 QN ) ( chain3_flop7 SI ) + USE SIGNAL ;
    - chain3_net7 ( chain3_flop7 QN ) ( chain3_flop8 SI ) + USE SIGNAL ;
    - chain3_net8 ( chain3_flop8 QN ) ( chain3_flop9 SI ) + USE SIGNAL ;
    - chain3_end ( chain3_flop9 QN ) ( scan_out_gate_3 A ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_out_gate_3 Y ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop0 SI ) + USE SIGNAL ;
    - chain4_net0 ( chain4_flop0 QN ) ( chain4_flop1 SI ) + USE SIGNAL ;
    - chain4_net1 ( chain4_flop1 QN ) ( chain4_flop2 SI ) + USE SIGNAL ;
    - chain4_net2 ( chain4_flop2 QN ) ( chain4_flop3 SI ) + USE SIGNAL ;
    - chain4_net3 ( chain4_flop3 QN ) ( chain4_flop4 SI ) + USE SIGNAL ;
    - chain4_net4 ( chain4_flop4 QN ) ( chain4_flop5 SI ) + USE SIGNAL ;
    - chain4_net5 ( chain4_flop5 QN ) ( chain4_flop6 SI ) + USE SIGNAL ;
    - chain4_net6 ( chain4_flop6 QN ) ( chain4_flop7 SI ) + USE SIGNAL ;
    - chain4_net7 ( chain4_flop7 QN ) ( chain4_flop8 SI ) + USE SIGNAL ;
    - chain4_net8 ( chain4_flop8 QN ) ( chain4_flop9 SI ) + USE SIGNAL ;
    - chain4_end ( chain4_flop9 QN ) ( scan_out_gate_4 A ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( scan_out_gate_4 Y ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop0 SI ) + USE SIGNAL ;
    - chain5_net0 ( chain5_flop0 QN ) ( chain5_flop1 SI ) + USE SIGNAL ;
    - chain5_net1 ( chain5_flop1 QN ) ( chain5_flop2 SI ) + USE SIGNAL ;
    - chain5_net2 ( chain5_flop2 QN ) ( chain5_flop3 SI ) + USE SIGNAL ;
    - chain5_net3 ( chain5_flop3 QN ) ( chain5_flop4 SI ) + USE SIGNAL ;
    - chain5_net4 ( chain5_flop4 QN ) ( chain5_flop5 SI ) + USE SIGNAL ;
    - chain5_net5 ( chain5_flop5 QN ) ( chain5_flop6 SI ) + USE SIGNAL ;
    - chain5_net6 ( chain5_flop6 QN ) ( chain5_flop7 SI ) + USE SIGNAL ;
    - chain5_net7 ( chain5_flop7 QN ) ( chain5_flop8 SI ) + USE SIGNAL ;
    - chain5_net8 ( chain5_flop8 QN ) ( chain5_flop9 SI ) + USE SIGNAL ;
    - chain5_end ( chain5_flop9 QN ) ( scan_out_gate_5 A ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( scan_out_gate_5 Y ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_flop0 SI ) + USE SIGNAL ;
    - chain6_net0 ( chain6_flop0 QN ) ( chain6_flop1 SI ) + USE SIGNAL ;
    - chain6_net1 ( chain6_flop1 QN ) ( chain6_flop2 SI ) + USE SIGNAL ;
    - chain6_net2 ( chain6_flop2 QN ) ( chain6_flop3 SI ) + USE SIGNAL ;
    - chain6_net3 ( chain6_flop3 QN ) ( chain6_flop4 SI ) + USE SIGNAL ;
    - chain6_net4 ( chain6_flop4 QN ) ( chain6_flop5 SI ) + USE SIGNAL ;
    - chain6_net5 ( chain6_flop5 QN ) ( chain6_flop6 SI ) + USE SIGNAL ;
    - chain6_net6 ( chain6_flop6 QN ) ( chain6_flop7 SI ) + USE SIGNAL ;
    - chain6_net7 ( chain6_flop7 QN ) ( chain6_flop8 SI ) + USE SIGNAL ;
    - chain6_net8 ( chain6_flop8 QN ) ( chain6_flop9 SI ) + USE SIGNAL ;
    - chain6_end ( chain6_flop9 QN ) ( scan_out_gate_6 A ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( scan_out_gate_6 Y ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_flop0 SI ) + USE SIGNAL ;
    - chain7_net0 ( chain7_flop0 QN ) ( chain7_flop1 SI ) + USE SIGNAL ;
    - chain7_net1 ( chain7_flop1 QN ) ( chain7_flop2 SI ) + USE SIGNAL ;
    - chain7_net2 ( chain7_flop2 QN ) ( chain7_flop3 SI ) + USE SIGNAL ;
    - chain7_end ( chain7_flop3 QN ) ( scan_out_gate_7 A ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( scan_out_gate_7 Y ) + USE SIGNAL ;
END NETS
END DESIGN
