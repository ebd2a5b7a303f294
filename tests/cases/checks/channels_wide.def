# Read planner with 20 um between the first two partitions, and the other two channels as planned
# expect: channel u_group0 to u_group1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN read_planner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 397440 198720 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 7360 BY 1 STEP 54 0 ;
ROW ROW_735 asap7sc7p5t 0 198450 FS DO 7360 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_group0 channel_group + FIXED ( 736 70200 ) N ;
    - u_group1 channel_group + FIXED ( 107136 70200 ) N ;
    - u_group2 channel_group + FIXED ( 203904 70200 ) N ;
    - u_group3 channel_group + FIXED ( 300672 70200 ) N ;
END COMPONENTS
END DESIGN
