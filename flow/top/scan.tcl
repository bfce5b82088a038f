# ===========================================================================
# scan.tcl : swaps every top flip-flop for its scan twin
# ===========================================================================

# The swap is the tile's, and the top's own chains are stitched after
# global placement.
source flow/tile/scan.tcl
