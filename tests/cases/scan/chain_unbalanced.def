# Channel group with four short scan chains, each stitched as described, of 3, 3, 3 and 2 flops,
# which is more than 1% apart.
# expect: scan chain balance
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 86400 128520 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1560 BY 1 STEP 54 0 ;
ROW ROW_465 asap7sc7p5t 1080 126630 FS DO 1560 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - f0a SDFHx1_ASAP7_75t_L + PLACED ( 20000 5000 ) N ;
    - f0b SDFHx1_ASAP7_75t_L + PLACED ( 22000 5000 ) N ;
    - f0c SDFHx1_ASAP7_75t_L + PLACED ( 24000 5000 ) N ;
    - f1a SDFHx1_ASAP7_75t_L + PLACED ( 30000 5000 ) N ;
    - f1b SDFHx1_ASAP7_75t_L + PLACED ( 32000 5000 ) N ;
    - f1c SDFHx1_ASAP7_75t_L + PLACED ( 34000 5000 ) N ;
    - f2a SDFHx1_ASAP7_75t_L + PLACED ( 40000 5000 ) N ;
    - f2b SDFHx1_ASAP7_75t_L + PLACED ( 42000 5000 ) N ;
    - f2c SDFHx1_ASAP7_75t_L + PLACED ( 44000 5000 ) N ;
    - f3a SDFHx1_ASAP7_75t_L + PLACED ( 50000 5000 ) N ;
    - f3b SDFHx1_ASAP7_75t_L + PLACED ( 52000 5000 ) N ;
END COMPONENTS
PINS 8 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 10044 120 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 12204 120 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 14364 120 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 16524 120 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 18684 120 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 20844 120 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 23004 120 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 25164 120 ) N ;
END PINS
NETS 15 ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0a SI ) + USE SIGNAL ;
    - f0a_out ( f0a QN ) ( f0b SI ) + USE SIGNAL ;
    - f0b_out ( f0b QN ) ( f0c SI ) + USE SIGNAL ;
    - f0c_out ( f0c QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f1a SI ) + USE SIGNAL ;
    - f1a_out ( f1a QN ) ( f1b SI ) + USE SIGNAL ;
    - f1b_out ( f1b QN ) ( f1c SI ) + USE SIGNAL ;
    - f1c_out ( f1c QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( f2a SI ) + USE SIGNAL ;
    - f2a_out ( f2a QN ) ( f2b SI ) + USE SIGNAL ;
    - f2b_out ( f2b QN ) ( f2c SI ) + USE SIGNAL ;
    - f2c_out ( f2c QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( f3a SI ) + USE SIGNAL ;
    - f3a_out ( f3a QN ) ( f3b SI ) + USE SIGNAL ;
    - f3b_out ( f3b QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
