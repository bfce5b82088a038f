VERSION 5.8 ;
DESIGN cdeq_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 8 ;
    - u_unit.value$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - _3_ INVx2_ASAP7_75t_SL + PLACED ( 810 0 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 540 ) N ;
    - rebuffer2 INVx3_ASAP7_75t_R + SOURCE TIMING + PLACED ( 270 540 ) N ;
    - u_tile_0 cdeq_tile + FIXED ( 1080 270 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - PHY_EDGE_ROW_0_Left_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
    - FILLER_0_3
      FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 324 0 ) N ;
END COMPONENTS
END DESIGN
