# Ring bank 3 mirrored and lane_data[0] on the east edge: the floorplan check must fail on both
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN honfleur_cte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2510220 2097120 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5413 BY 1 STEP 460 0 ;
ROW ROW_TOP unithd 10120 2083520 FS DO 5413 BY 1 STEP 460 0 ;

COMPONENTS 11 ;
- gen_index\[0\].u_index.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 49680 58630 ) N ;
- gen_index\[1\].u_index.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 49680 507430 ) N ;
- gen_index\[2\].u_index.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 49680 955550 ) N ;
- gen_ring\[0\].u_ring.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1033620 60670 ) N ;
- gen_ring\[1\].u_ring.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1776980 60670 ) N ;
- gen_ring\[2\].u_ring.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1033620 529870 ) N ;
- gen_ring\[3\].u_ring.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1776980 529870 ) FS ;
- gen_ring\[4\].u_ring.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1033620 999070 ) N ;
- gen_ring\[5\].u_ring.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1776980 999070 ) N ;
- gen_ring\[6\].u_ring.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1033620 1468270 ) N ;
- gen_ring\[7\].u_ring.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1776980 1468270 ) N ;
END COMPONENTS

PINS 165 ;
- apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1088590 2096877 ) N ;
- apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2490670 2096877 ) N ;
- apb_paddr[10] + NET apb_paddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1024190 2096877 ) N ;
- apb_paddr[11] + NET apb_paddr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1025110 2096877 ) N ;
- apb_paddr[1] + NET apb_paddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2489750 2096877 ) N ;
- apb_paddr[2] + NET apb_paddr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1026030 2096877 ) N ;
- apb_paddr[3] + NET apb_paddr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1026950 2096877 ) N ;
- apb_paddr[4] + NET apb_paddr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1027870 2096877 ) N ;
- apb_paddr[5] + NET apb_paddr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1028790 2096877 ) N ;
- apb_paddr[6] + NET apb_paddr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1029710 2096877 ) N ;
- apb_paddr[7] + NET apb_paddr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1030630 2096877 ) N ;
- apb_paddr[8] + NET apb_paddr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1031550 2096877 ) N ;
- apb_paddr[9] + NET apb_paddr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1032470 2096877 ) N ;
- apb_penable + NET apb_penable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1087670 2096877 ) N ;
- apb_prdata[0] + NET apb_prdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1038910 2096877 ) N ;
- apb_prdata[10] + NET apb_prdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1039830 2096877 ) N ;
- apb_prdata[11] + NET apb_prdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1040750 2096877 ) N ;
- apb_prdata[12] + NET apb_prdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1041670 2096877 ) N ;
- apb_prdata[13] + NET apb_prdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1060070 2096877 ) N ;
- apb_prdata[14] + NET apb_prdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1037990 2096877 ) N ;
- apb_prdata[15] + NET apb_prdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1078470 2096877 ) N ;
- apb_prdata[16] + NET apb_prdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1059150 2096877 ) N ;
- apb_prdata[17] + NET apb_prdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1063750 2096877 ) N ;
- apb_prdata[18] + NET apb_prdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1066510 2096877 ) N ;
- apb_prdata[19] + NET apb_prdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1070190 2096877 ) N ;
- apb_prdata[1] + NET apb_prdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1048110 2096877 ) N ;
- apb_prdata[20] + NET apb_prdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1069270 2096877 ) N ;
- apb_prdata[21] + NET apb_prdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1073870 2096877 ) N ;
- apb_prdata[22] + NET apb_prdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1061910 2096877 ) N ;
- apb_prdata[23] + NET apb_prdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1080310 2096877 ) N ;
- apb_prdata[24] + NET apb_prdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1043510 2096877 ) N ;
- apb_prdata[25] + NET apb_prdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1083070 2096877 ) N ;
- apb_prdata[26] + NET apb_prdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1083990 2096877 ) N ;
- apb_prdata[27] + NET apb_prdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1081230 2096877 ) N ;
- apb_prdata[28] + NET apb_prdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1075710 2096877 ) N ;
- apb_prdata[29] + NET apb_prdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1054550 2096877 ) N ;
- apb_prdata[2] + NET apb_prdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1042590 2096877 ) N ;
- apb_prdata[30] + NET apb_prdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1044430 2096877 ) N ;
- apb_prdata[31] + NET apb_prdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1068350 2096877 ) N ;
- apb_prdata[3] + NET apb_prdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1053630 2096877 ) N ;
- apb_prdata[4] + NET apb_prdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1045350 2096877 ) N ;
- apb_prdata[5] + NET apb_prdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1058230 2096877 ) N ;
- apb_prdata[6] + NET apb_prdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1052710 2096877 ) N ;
- apb_prdata[7] + NET apb_prdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1047190 2096877 ) N ;
- apb_prdata[8] + NET apb_prdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1076630 2096877 ) N ;
- apb_prdata[9] + NET apb_prdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1055470 2096877 ) N ;
- apb_pready + NET apb_pready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1092270 2096877 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1089510 2096877 ) N ;
- apb_pslverr + NET apb_pslverr + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1090430 2096877 ) N ;
- apb_pwdata[0] + NET apb_pwdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1033390 2096877 ) N ;
- apb_pwdata[10] + NET apb_pwdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1034310 2096877 ) N ;
- apb_pwdata[11] + NET apb_pwdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1035230 2096877 ) N ;
- apb_pwdata[12] + NET apb_pwdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1036150 2096877 ) N ;
- apb_pwdata[13] + NET apb_pwdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1037070 2096877 ) N ;
- apb_pwdata[14] + NET apb_pwdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1046270 2096877 ) N ;
- apb_pwdata[15] + NET apb_pwdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1049030 2096877 ) N ;
- apb_pwdata[16] + NET apb_pwdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1049950 2096877 ) N ;
- apb_pwdata[17] + NET apb_pwdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1050870 2096877 ) N ;
- apb_pwdata[18] + NET apb_pwdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1074790 2096877 ) N ;
- apb_pwdata[19] + NET apb_pwdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1072030 2096877 ) N ;
- apb_pwdata[1] + NET apb_pwdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1051790 2096877 ) N ;
- apb_pwdata[20] + NET apb_pwdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1072950 2096877 ) N ;
- apb_pwdata[21] + NET apb_pwdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1062830 2096877 ) N ;
- apb_pwdata[22] + NET apb_pwdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1077550 2096877 ) N ;
- apb_pwdata[23] + NET apb_pwdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1056390 2096877 ) N ;
- apb_pwdata[24] + NET apb_pwdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1064670 2096877 ) N ;
- apb_pwdata[25] + NET apb_pwdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1057310 2096877 ) N ;
- apb_pwdata[26] + NET apb_pwdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1060990 2096877 ) N ;
- apb_pwdata[27] + NET apb_pwdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1067430 2096877 ) N ;
- apb_pwdata[28] + NET apb_pwdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1065590 2096877 ) N ;
- apb_pwdata[29] + NET apb_pwdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1071110 2096877 ) N ;
- apb_pwdata[2] + NET apb_pwdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1079390 2096877 ) N ;
- apb_pwdata[30] + NET apb_pwdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1082150 2096877 ) N ;
- apb_pwdata[31] + NET apb_pwdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1084910 2096877 ) N ;
- apb_pwdata[3] + NET apb_pwdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1085830 2096877 ) N ;
- apb_pwdata[4] + NET apb_pwdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1086750 2096877 ) N ;
- apb_pwdata[5] + NET apb_pwdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1091350 2096877 ) N ;
- apb_pwdata[6] + NET apb_pwdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1093190 2096877 ) N ;
- apb_pwdata[7] + NET apb_pwdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1094110 2096877 ) N ;
- apb_pwdata[8] + NET apb_pwdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1095030 2096877 ) N ;
- apb_pwdata[9] + NET apb_pwdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1095950 2096877 ) N ;
- apb_pwrite + NET apb_pwrite + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1096870 2096877 ) N ;
- apb_rst_n + NET apb_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1097790 2096877 ) N ;
- axis_tdata[0] + NET axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2004980 ) N ;
- axis_tdata[10] + NET axis_tdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2006340 ) N ;
- axis_tdata[11] + NET axis_tdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2007700 ) N ;
- axis_tdata[12] + NET axis_tdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2009060 ) N ;
- axis_tdata[13] + NET axis_tdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2010420 ) N ;
- axis_tdata[14] + NET axis_tdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2011780 ) N ;
- axis_tdata[15] + NET axis_tdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2013140 ) N ;
- axis_tdata[16] + NET axis_tdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2014500 ) N ;
- axis_tdata[17] + NET axis_tdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2015860 ) N ;
- axis_tdata[18] + NET axis_tdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2017220 ) N ;
- axis_tdata[19] + NET axis_tdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2018580 ) N ;
- axis_tdata[1] + NET axis_tdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2019940 ) N ;
- axis_tdata[20] + NET axis_tdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2021300 ) N ;
- axis_tdata[21] + NET axis_tdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2022660 ) N ;
- axis_tdata[22] + NET axis_tdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2024020 ) N ;
- axis_tdata[23] + NET axis_tdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2025380 ) N ;
- axis_tdata[24] + NET axis_tdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2026740 ) N ;
- axis_tdata[25] + NET axis_tdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2028100 ) N ;
- axis_tdata[26] + NET axis_tdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2029460 ) N ;
- axis_tdata[27] + NET axis_tdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2030820 ) N ;
- axis_tdata[28] + NET axis_tdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2032180 ) N ;
- axis_tdata[29] + NET axis_tdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2033540 ) N ;
- axis_tdata[2] + NET axis_tdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2034900 ) N ;
- axis_tdata[30] + NET axis_tdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2036260 ) N ;
- axis_tdata[31] + NET axis_tdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2037620 ) N ;
- axis_tdata[3] + NET axis_tdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2038980 ) N ;
- axis_tdata[4] + NET axis_tdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2040340 ) N ;
- axis_tdata[5] + NET axis_tdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2041700 ) N ;
- axis_tdata[6] + NET axis_tdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2043060 ) N ;
- axis_tdata[7] + NET axis_tdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2044420 ) N ;
- axis_tdata[8] + NET axis_tdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2045780 ) N ;
- axis_tdata[9] + NET axis_tdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2047140 ) N ;
- axis_tkeep[0] + NET axis_tkeep[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2048500 ) N ;
- axis_tkeep[1] + NET axis_tkeep[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2049860 ) N ;
- axis_tkeep[2] + NET axis_tkeep[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2051220 ) N ;
- axis_tkeep[3] + NET axis_tkeep[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2052580 ) N ;
- axis_tlast + NET axis_tlast + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2053940 ) N ;
- axis_tready + NET axis_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2055300 ) N ;
- axis_tvalid + NET axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2056660 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 2499410 2096875 ) N ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 2497570 2096875 ) N ;
- fclk + NET fclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1720740 ) N ;
- fclk_rst_n + NET fclk_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1728900 ) N ;
- lane_data[0] + NET lane_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2509820 1640500 ) N ;
- lane_data[10] + NET lane_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1752700 ) N ;
- lane_data[11] + NET lane_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1760860 ) N ;
- lane_data[12] + NET lane_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1776500 ) N ;
- lane_data[13] + NET lane_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1784660 ) N ;
- lane_data[14] + NET lane_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1792820 ) N ;
- lane_data[15] + NET lane_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1800980 ) N ;
- lane_data[1] + NET lane_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1648660 ) N ;
- lane_data[2] + NET lane_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1656820 ) N ;
- lane_data[3] + NET lane_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1664980 ) N ;
- lane_data[4] + NET lane_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1680620 ) N ;
- lane_data[5] + NET lane_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1688780 ) N ;
- lane_data[6] + NET lane_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1696940 ) N ;
- lane_data[7] + NET lane_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1704420 ) N ;
- lane_data[8] + NET lane_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1736380 ) N ;
- lane_data[9] + NET lane_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1744540 ) N ;
- lane_hs_active[0] + NET lane_hs_active[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1672460 ) N ;
- lane_hs_active[1] + NET lane_hs_active[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1712580 ) N ;
- lane_hs_active[2] + NET lane_hs_active[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1768340 ) N ;
- lane_hs_active[3] + NET lane_hs_active[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1808460 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 957950 2096877 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1022350 2096877 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1021430 2096877 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1020510 2096877 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1019590 2096877 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1018670 2096877 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1017750 2096877 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 959790 2096877 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 960710 2096877 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1009470 2096877 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1008550 2096877 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1007630 2096877 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1011310 2096877 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1006710 2096877 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1010390 2096877 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1012230 2096877 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1013150 2096877 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 958870 2096877 ) N ;
- trig_out + NET trig_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2509820 2058020 ) N ;
END PINS

END DESIGN
