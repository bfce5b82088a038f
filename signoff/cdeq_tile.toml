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

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by location after synthesis"
