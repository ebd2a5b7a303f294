# Channel group whose core is cut to 40 x 50 um around its two queue SRAMs, 70% of it taken
# expect: utilization channel_group
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 86400 128520 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 1080 50760 N DO 740 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_channel0.u_queue.u_queue.u_macro fakeram_256x64 + FIXED ( 1080 1080 ) FN ;
    - u_channel1.u_queue.u_queue.u_macro fakeram_256x64 + FIXED ( 20000 1080 ) N ;
END COMPONENTS
END DESIGN
