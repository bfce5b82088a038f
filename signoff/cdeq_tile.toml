# ==========================================================================
# cdeq_tile.toml : sign-off configuration of the tile
# ==========================================================================

include = "signoff/cdeq_tile.limits.toml"
design  = "designs/cdeq_tile.json"
patience = 3

[files]
synth = "build/cdeq_tile/synth.v"
def   = "build/cdeq_tile/final.def"
gds   = "build/cdeq_tile/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/cdeq_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdeq_tile.shift.sdc"]

# The top's bench cannot show every rule of the tile, because the top resets
# the coefficient pins together with the tile, drives no period start during
# a reset and drops invalid outputs. This bench drives the tile's own ports
# and checks its outputs in invalid steps too.
[[extra_bench]]
top      = "cdeq_tile_tb"
files    = ["rtl/cdeq_pkg.sv", "tb/cdeq_tile_tb.sv"]
plusargs = ["+case=tile"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by location after synthesis"

# Port budgets derived from the top's plan (interface, section 5)
[[timing.port]]
name      = "run"
modes     = ["func"]
input_ns  = [0.0, 0.35]

[[timing.port]]
name      = "tap_data*"
modes     = ["func"]
input_ns  = [0.0, 0.60]

[[timing.port]]
name      = "grad_*"
modes     = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0
