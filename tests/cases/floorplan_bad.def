VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 360 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 337 STEP 64 LAYER M6 ;
COMPONENTS 3 ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - plain DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 10800 21450 ) N ;
    - state_in_valid + NET state_in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 21450 10800 ) N ;
    - state_out_valid + NET state_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M7 ( -150 -16 ) ( 150 16 ) + PLACED ( 21450 12000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 3000 150 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 6000 150 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) ( plain CLK ) ;
    - state_in_valid ( PIN state_in_valid ) ( first D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
    - chain ( first QN ) ( second SI ) ( plain D ) ;
    - state_out_valid ( second QN ) ( PIN state_out_valid ) ;
    - scan_out[0] ( plain QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
