# ===========================================================================
# cdeq_tile_min.lef : hand-written stand-in for the tile's abstract
# ===========================================================================
# Written by hand for the bus_plan fault case (run_fault.sh): the tile's
# size and a few of its spine-edge pins, at y = 0 as in the real abstract
# (build/cdeq_tile/views/cdeq_tile.lef). Not a copy of any kit file.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO cdeq_tile
  CLASS BLOCK ;
  SIZE 75.114 BY 85.86 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 37.536 0 37.56 0.084 ;
    END
  END clk
  PIN tap_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 20.007 0 20.025 0.037 ;
    END
  END tap_data[0]
  PIN grad_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 50.007 0 50.025 0.037 ;
    END
  END grad_data[0]
  OBS
    LAYER M1 ;
      RECT 0 0 75.114 85.86 ;
  END
END cdeq_tile
END LIBRARY
