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

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_regs.core_clear", "u_cfg_regs.fifo_rptr", "u_cfg_rx.fifo_wptr", "u_cfg_rx.state[1]"]
modes  = ["func"]
reason = "Gray-coded FIFO pointers and the two clear-handshake levels, each through cdeq_sync (specification, section 5.4)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.meta"]
modes  = ["func"]
reason = "asynchronous core reset, synchronized in two flip-flops of clk (specification, section 5.2)"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_rx.u_rst_sync.meta"]
modes  = ["func"]
reason = "asynchronous configuration reset, synchronized in two flip-flops of cfg_clk (specification, section 5.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_rx.g_word[*].header", "u_cfg_rx.g_word[*].payload"]
to     = ["u_cfg_regs.word_header", "u_cfg_regs.word_data"]
modes  = ["func"]
reason = "FIFO words, held in the cfg_clk domain until the synchronized write pointer shows them, then taken once by the core's reader"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]",
          "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]"]
reason = "no register is wider than 20 bits, so payload bits 30:20 of a configuration word are ignored (interface, section 1.3)"
