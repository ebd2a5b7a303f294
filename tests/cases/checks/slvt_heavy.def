# Channel group with two SLVT cells of three, a share of 67%
# expect: slvt channel_group
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 86400 128520 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1560 BY 1 STEP 54 0 ;
ROW ROW_467 asap7sc7p5t 1080 127170 FS DO 1560 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_channel0.request_valid SDFHx1_ASAP7_75t_L + PLACED ( 40000 20250 ) N ;
    - u_channel0.pick_buffer BUFx4_ASAP7_75t_SL + PLACED ( 42000 20250 ) N ;
    - u_channel0.pick_gate NAND2xp5_ASAP7_75t_SL + PLACED ( 44000 20250 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
