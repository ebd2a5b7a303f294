# Channel group with its channel 0 queue SRAM no longer mirrored and ch0_rd_valid moved 1.728 um east.
# Every other pin is left out, so each of them is reported as absent.
# expect: macro u_channel0.u_queue.u_queue.u_macro
# expect: pin ch0_rd_valid
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 86400 128520 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1560 BY 1 STEP 54 0 ;
ROW ROW_467 asap7sc7p5t 1080 127170 FS DO 1560 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_channel0.u_queue.u_queue.u_macro fakeram_256x64 + FIXED ( 1080 37008 ) N ;
    - u_channel1.u_queue.u_queue.u_macro fakeram_256x64 + FIXED ( 68600 37008 ) N ;
END COMPONENTS
PINS 1 ;
    - ch0_rd_valid + NET ch0_rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 3036 128400 ) N ;
END PINS
END DESIGN
