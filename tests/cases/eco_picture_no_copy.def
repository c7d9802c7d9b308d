VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 360 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - _00001_ NAND2x1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_ingress.valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - FILLER_1_40 FILLER_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
