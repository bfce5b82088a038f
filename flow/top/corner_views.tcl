# ===========================================================================
# corner_views.tcl : the tile's own FF view in the fast corner
# ===========================================================================

# The stage opens every corner with the tile's SS view. At FF the tile's
# own view takes over the delays and checks, whose hold times at the tile
# pins lie about 50 ps below the SS view's.
if {"FF" in $corners} {
    read_liberty -corner FF $tile_views/${tile_cell}_ff.lib
}
