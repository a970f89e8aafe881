VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fc_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 885 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 48600 N DO 885 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_macro0 fakeregfile_64x64 + FIXED ( 1080 1080 ) N ;
    - u_macro1 fakeregfile_64x64 + FIXED ( 10080 1080 ) FN ;
    - u_macro2 fakeregfile_64x64 + FIXED ( 19080 1080 ) N ;
    - u_macro3 fakeregfile_64x64 + FIXED ( 28080 1080 ) FN ;
    - u_macro4 fakeregfile_64x64 + FIXED ( 37080 1080 ) N ;
    - u_macro5 fakeregfile_64x64 + FIXED ( 1080 16080 ) FN ;
    - u_macro6 fakeregfile_64x64 + FIXED ( 10080 16080 ) N ;
    - u_macro7 fakeregfile_64x64 + FIXED ( 19080 16080 ) FN ;
    - u_macro8 fakeregfile_64x64 + FIXED ( 28080 16080 ) N ;
    - u_macro9 fakeregfile_64x64 + FIXED ( 37080 16080 ) FN ;
    - u_macro10 fakeregfile_64x64 + FIXED ( 1080 31080 ) S ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 49880 20004 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 30012 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
