VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tomah_fc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 296000 ) ;
COMPONENTS 6 ;
    - u_partition0 fc_partition + FIXED ( 0 150000 ) N ;
    - u_partition1 fc_partition + FIXED ( 0 0 ) FS ;
    - u_partition2 fc_partition + FIXED ( 180000 150000 ) FN ;
    - u_partition3 fc_partition + FIXED ( 180000 0 ) S ;
    - u_die_monitor die_monitor + FIXED ( 135000 110000 ) N ;
    - u_spine_flop SDFHx1_ASAP7_75t_R + PLACED ( 150012 60210 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 150000 295760 ) N ;
    - edge_update0_valid + NET edge_update0_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 151008 295760 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 140016 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 141024 0 ) N ;
END PINS
BLOCKAGES 8 ;
    - PLACEMENT RECT ( 135000 110000 ) ( 165000 140000 ) ;
    - LAYER M1 RECT ( 135000 110000 ) ( 165000 140000 ) ;
    - LAYER M2 RECT ( 135000 110000 ) ( 165000 140000 ) ;
    - LAYER M3 RECT ( 135000 110000 ) ( 165000 140000 ) ;
    - LAYER M4 RECT ( 135000 110000 ) ( 165000 140000 ) ;
    - LAYER M5 RECT ( 135000 110000 ) ( 165000 140000 ) ;
    - LAYER M6 RECT ( 135000 110000 ) ( 165000 140000 ) ;
    - LAYER M7 RECT ( 135000 110000 ) ( 165000 140000 ) ;
END BLOCKAGES
NETS 4 ;
    - clk ( PIN clk ) ( u_spine_flop CLK ) + USE SIGNAL
      + ROUTED M8 ( 125000 250000 ) ( 175000 * ) ;
    - edge_update0_valid ( PIN edge_update0_valid ) ( u_spine_flop D ) + USE SIGNAL
      + ROUTED M7 ( 151008 200000 ) ( * 100000 ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_spine_flop SI ) + USE SIGNAL
      + ROUTED M1 ( 140016 105000 ) ( * 115000 ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_spine_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
