# ==========================================================================
# cdeq_top.toml : sign-off configuration of the top
# ==========================================================================

include = "signoff/cdeq_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/cdeq_top/synth.v"
def   = "build/cdeq_top/final.def"
gds   = "build/cdeq_top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/cdeq_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdeq_top.shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "cdeq_tile"
lef  = "build/cdeq_tile/views/cdeq_tile.lef"
gds  = "build/cdeq_tile/final.gds"
lib  = { slow = "build/cdeq_tile/views/cdeq_tile_ss.lib", typical = "build/cdeq_tile/views/cdeq_tile_tt.lib", fast = "build/cdeq_tile/views/cdeq_tile_ff.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by location after synthesis"
