# cdeq_tile: limits from the Fortepiano-CDEQ specification
kind = "block"
kit = "asap7"
cells = 56000                  # ceiling: twice the tile's planned 28,000

[limits]
ir_drop_pct = 0.5              # tile share of the 2.5% budget (top 2.0%)

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"                  # power and static drop at SS, 0.63 V, 100 C, as every target

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]
