VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN targets_case ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 100000 40000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1812 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 38610 FS DO 1812 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
- a SDFHx1_ASAP7_75t_R + PLACED ( 24000 30000 ) N ;
- b SDFHx1_ASAP7_75t_R + PLACED ( 26000 30000 ) N ;
- r1 SDFHx1_ASAP7_75t_R + PLACED ( 24000 20000 ) N ;
- r2 SDFHx1_ASAP7_75t_R + PLACED ( 28000 20000 ) N ;
- r3 SDFHx1_ASAP7_75t_SL + PLACED ( 32000 20000 ) N ;
- tap_inverter INVx1_ASAP7_75t_R + PLACED ( 34000 20000 ) N ;
- scan_buffer BUFx2_ASAP7_75t_R + PLACED ( 34000 10000 ) N ;
- tap TAPCELL_ASAP7_75t_R + PLACED ( 22000 10000 ) N ;
- F0 fakeregfile_128x64 + FIXED ( 2000 2000 ) N ;
- F1 fakeregfile_128x64 + FIXED ( 12360 2000 ) N ;
- P0 ppe_part + FIXED ( 40000 2000 ) N ;
- P1 ppe_part + FIXED ( 71000 2000 ) N ;
END COMPONENTS

PINS 8 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 30000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 31000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 32000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 33000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 34000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 35000 0 ) N ;
- tap_in_first + NET tap_in_first + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -24 ) ( 100 24 ) + PLACED ( 0 20000 ) N ;
- tap_out_first + NET tap_out_first + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -100 -24 ) ( 0 24 ) + PLACED ( 100000 20000 ) N ;
END PINS

NETS 12 ;
- clk ( PIN clk ) ( a CLK ) ( b CLK ) ( r1 CLK ) ( r2 CLK ) ( r3 CLK ) ;
- scan_en ( PIN scan_en ) ( a SE ) ( b SE ) ( r1 SE ) ( r2 SE ) ( r3 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( a SI ) ;
- chain_a ( a QN ) ( b SI ) ;
- scan_out[0] ( b QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( r1 SI ) ;
- tap_in_first ( PIN tap_in_first ) ( r1 D ) ;
- tap_stage1 ( r1 QN ) ( r2 D ) ( r2 SI ) ;
- tap_stage2 ( r2 QN ) ( r3 D ) ( r3 SI ) ;
- tap_stage3 ( r3 QN ) ( tap_inverter A ) ( scan_buffer A ) ;
- tap_out_first ( tap_inverter Y ) ( PIN tap_out_first ) ;
- scan_out[1] ( scan_buffer Y ) ( PIN scan_out[1] ) ;
END NETS

END DESIGN
