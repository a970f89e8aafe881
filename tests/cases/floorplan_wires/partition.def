VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fc_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 141000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 139650 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_macro0 fakeregfile_64x64 + FIXED ( 10000 10000 ) N ;
    - u_macro1 fakeregfile_64x64 + FIXED ( 22000 10000 ) FN ;
    - u_macro2 fakeregfile_64x64 + FIXED ( 34000 10000 ) N ;
    - u_macro3 fakeregfile_64x64 + FIXED ( 46000 10000 ) FN ;
    - u_macro4 fakeregfile_64x64 + FIXED ( 58000 10000 ) N ;
    - u_macro5 fakeregfile_64x64 + FIXED ( 70000 10000 ) FN ;
    - u_macro6 fakeregfile_64x64 + FIXED ( 10000 50000 ) N ;
    - u_macro7 fakeregfile_64x64 + FIXED ( 22000 50000 ) FN ;
    - u_macro8 fakeregfile_64x64 + FIXED ( 34000 50000 ) N ;
    - u_macro9 fakeregfile_64x64 + FIXED ( 46000 50000 ) FN ;
    - u_macro10 fakeregfile_64x64 + FIXED ( 58000 50000 ) N ;
    - u_scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 90018 100170 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 119880 70008 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 119880 80016 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 119880 90024 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_scan_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_scan_flop QN ) + USE SIGNAL
      + ROUTED M7 ( 100000 90000 ) ( * 110000 ) ;
END NETS
END DESIGN
