# ===========================================================================
# fault.def : hand-written cdeq_top for the bus_plan fault case
# ===========================================================================
# Written by hand (no generator) for tests/cases/bus_plan/run_fault.sh. The
# eight tiles stand where the layout of record has them (north row N, south
# row FS, spine 86.13 to 98.01 um); a broadcast register feeds tap_data[0]
# of every tile through a buffer, tile 0's grad_data[0] feeds a pair-sum
# register, and the clock port reaches the tiles and both registers. The
# planted fault is net fault_cfg_rx_to_reorder: a FIFO word register of the
# configuration receiver at the west end drives the reorder's output
# register at the east end, across every cut, and fits no bus group.
# Cells are the kit's (asap7sc7p5t_28_R), read from $FLOW_HOME by path.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cdeq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 369360 184680 ) ;
TRACKS Y 45 DO 684 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 684 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 684 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 684 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 684 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 684 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 683 STEP 270 LAYER M2 ;
TRACKS Y 12 DO 3848 STEP 48 LAYER M4 ;
TRACKS Y 16 DO 2886 STEP 64 LAYER M6 ;
COMPONENTS 14 ;
    - u_tile_0 cdeq_tile + FIXED ( 27648 98010 ) N ;
    - u_tile_1 cdeq_tile + FIXED ( 27648 270 ) FS ;
    - u_tile_2 cdeq_tile + FIXED ( 111456 98010 ) N ;
    - u_tile_3 cdeq_tile + FIXED ( 111456 270 ) FS ;
    - u_tile_4 cdeq_tile + FIXED ( 195264 98010 ) N ;
    - u_tile_5 cdeq_tile + FIXED ( 195264 270 ) FS ;
    - u_tile_6 cdeq_tile + FIXED ( 279072 98010 ) N ;
    - u_tile_7 cdeq_tile + FIXED ( 279072 270 ) FS ;
    - u_adapter.g_broadcast\[0\].g_field\[0\].value\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 105000 91800 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 190000 91800 ) N ;
    - u_adapter.g_column\[0\].g_field\[0\].value\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 70000 92070 ) FS ;
    - u_adapter._100_ AND2x2_ASAP7_75t_R + PLACED ( 90000 92070 ) FS ;
    - u_cfg_rx.g_word\[0\].value\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 13000 20250 ) N ;
    - u_reorder.out_data\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 357000 20250 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 190000 35 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 10530 91800 ) ( 358830 91800 )
      NEW M6 544 + SHAPE STRIPE ( 33508 90470 ) ( 37400 90470 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 10530 92070 ) ( 358830 92070 )
      NEW M6 544 + SHAPE STRIPE ( 33508 93670 ) ( 37400 93670 ) ;
END SPECIALNETS
NETS 6 ;
    - tap0 ( u_adapter.g_broadcast\[0\].g_field\[0\].value\[0\]$_DFF_P_ QN ) ( rebuffer1 A ) ( u_tile_0 tap_data[0] ) ( u_tile_1 tap_data[0] ) ( u_tile_2 tap_data[0] ) ( u_tile_3 tap_data[0] ) + USE SIGNAL ;
    - net7 ( rebuffer1 Y ) ( u_tile_4 tap_data[0] ) ( u_tile_5 tap_data[0] ) ( u_tile_6 tap_data[0] ) ( u_tile_7 tap_data[0] ) + USE SIGNAL ;
    - grad0 ( u_tile_0 grad_data[0] ) ( u_adapter.g_column\[0\].g_field\[0\].value\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - pair0 ( u_adapter.g_column\[0\].g_field\[0\].value\[0\]$_DFF_P_ QN ) ( u_adapter._100_ A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_tile_0 clk ) ( u_tile_1 clk ) ( u_tile_2 clk ) ( u_tile_3 clk ) ( u_tile_4 clk ) ( u_tile_5 clk ) ( u_tile_6 clk ) ( u_tile_7 clk ) ( u_adapter.g_broadcast\[0\].g_field\[0\].value\[0\]$_DFF_P_ CLK ) ( u_adapter.g_column\[0\].g_field\[0\].value\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - fault_cfg_rx_to_reorder ( u_cfg_rx.g_word\[0\].value\[0\]$_DFF_P_ QN ) ( u_reorder.out_data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
