VERSION 5.8 ;
DESIGN cdeq_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 7 ;
    - u_unit.value$_DFF_P_ SDFHx1_ASAP7_75t_R ;
    - _3_ INVx1_ASAP7_75t_R ;
    - _4_ INVx1_ASAP7_75t_R ;
    - u_tile_0 cdeq_tile + FIXED ( 1080 270 ) N ;
    - u_unit.value$_DFF_P__1 TIELOx1_ASAP7_75t_R + SOURCE TIMING ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - PHY_EDGE_ROW_0_Left_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
END COMPONENTS
END DESIGN
