# A decap_8 with its VPWR pin on VGND and a decap master that the table lacks: the decap report must fail on both
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decap_misses ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10120 5440 ) ;
ROW ROW_0 unithd 0 0 N DO 22 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 0 2720 FS DO 22 BY 1 STEP 460 0 ;

COMPONENTS 8 ;
- tap_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 0 0 ) N ;
- decap_0 sky130_fd_sc_hd__decap_3 + PLACED ( 460 0 ) N ;
- decap_1 sky130_fd_sc_hd__decap_12 + PLACED ( 1840 0 ) N ;
- decap_2 sky130_fd_sc_hd__decap_6 + PLACED ( 7360 0 ) N ;
- tap_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 0 2720 ) FS ;
- decap_3 sky130_fd_sc_hd__decap_8 + PLACED ( 460 2720 ) FS ;
- decap_4 sky130_fd_sc_hd__lpflow_decapkapwr_4 + PLACED ( 4140 2720 ) FS ;
- decap_5 sky130_fd_sc_hd__decap_4 + PLACED ( 5980 2720 ) FS ;
END COMPONENTS

SPECIALNETS 2 ;
- VPWR ( tap_0 VPWR ) ( decap_0 VPWR ) ( decap_0 VPB ) ( decap_1 VPWR ) ( decap_1 VPB )
  ( decap_2 VPWR ) ( decap_2 VPB ) ( tap_1 VPWR ) ( decap_3 VPB ) ( decap_4 VPWR ) ( decap_4 VPB )
  ( decap_4 KAPWR ) ( decap_5 VPWR ) ( decap_5 VPB ) + USE POWER ;
- VGND ( tap_0 VGND ) ( decap_0 VGND ) ( decap_0 VNB ) ( decap_1 VGND ) ( decap_1 VNB )
  ( decap_2 VGND ) ( decap_2 VNB ) ( tap_1 VGND ) ( decap_3 VPWR ) ( decap_3 VGND ) ( decap_3 VNB )
  ( decap_4 VGND ) ( decap_4 VNB ) ( decap_5 VGND ) ( decap_5 VNB ) + USE GROUND ;
END SPECIALNETS

END DESIGN
