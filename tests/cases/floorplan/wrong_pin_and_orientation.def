# Channel group floorplan with two planted faults: the channel 0 queue SRAM is not mirrored,
# so its pins face the west edge, and ch0_rd_valid sits on the south edge.
# expect: macro u_channel0.u_queue.u_queue.u_macro orientation
# expect: pin sides
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 88128 130680 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1600 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1600 BY 1 STEP 54 0 ;
ROW ROW_483 asap7sc7p5t 1080 130140 FS DO 1600 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_channel0.u_queue.u_queue.u_macro fakeram_256x64 + FIRM ( 1080 37824 ) N ;
    - u_channel1.u_queue.u_queue.u_macro fakeram_256x64 + FIRM ( 70328 37824 ) N ;
    - u_channel0.request_valid SDFHx1_ASAP7_75t_L + PLACED ( 40000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - ch0_rd_valid + NET ch0_rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 20172 120 ) N ;
    - ch1_rd_valid + NET ch1_rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 66252 130560 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 43788 120 ) N ;
END PINS
END DESIGN
