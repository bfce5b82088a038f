# cdeq_top: limits from the Fortepiano-CDEQ specification
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the top's planned 14,000

[limits]
ir_drop_pct = 2.0              # top share of the 2.5% budget (tile 0.5%)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"                  # power and static drop at SS, 0.63 V, 100 C, as every target
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "segment_cycles_excess"
value = "bench_segment_cycles - bench_cd_taps - 131"
max = 0

# Outline fixed at RTL freeze: the 2:1 die at which the top's cells and
# SRAMs fill 53% of the core that the tiles leave free
[[goal]]
figure = "die_area_um2"
max = 65000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
