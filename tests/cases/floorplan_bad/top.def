VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tomah_fc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 296000 ) ;
ROW ROW_0 asap7sc7p5t 120000 0 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 120000 295730 N DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_partition0 fc_partition + FIXED ( 0 155000 ) N ;
    - u_partition1 fc_partition + FIXED ( 0 0 ) FS ;
    - u_partition2 fc_partition + FIXED ( 180000 155000 ) FN ;
    - u_partition3 fc_partition + FIXED ( 180000 0 ) N ;
    - u_die_monitor die_monitor + FIXED ( 100000 200000 ) N ;
    - u_spine_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 110000 210000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 150000 295760 ) N ;
    - edge_update0_valid + NET edge_update0_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 150024 295760 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 240 ) + PLACED ( 299760 100000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 150000 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ;
    - edge_update0_valid ( PIN edge_update0_valid ) ;
    - ahb_hsel ( PIN ahb_hsel ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
