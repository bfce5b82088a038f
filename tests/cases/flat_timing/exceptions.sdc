# ===========================================================================
# exceptions.sdc : planted exceptions on the run and tap_data paths
# ===========================================================================

# Appended to the top constraints, each must fail the flat timing check.
set_false_path -through [get_pins u_tile_*/run]
set_multicycle_path 2 -setup -through [get_pins u_tile_*/tap_data*]
