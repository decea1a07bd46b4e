VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 46440 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1040 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 44010 FS DO 1040 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_extractor.u_parse_graph.u_macro fakeram7_128x64 + FIXED ( 21600 10800 ) S ;
END COMPONENTS
PINS 3 ;
    - in_tvalid + NET in_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60468 23220 ) N ;
    - out_tvalid + NET out_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 23220 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30240 12 ) N ;
END PINS
NETS 3 ;
    - in_tvalid ( PIN in_tvalid ) + USE SIGNAL ;
    - out_tvalid ( PIN out_tvalid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
