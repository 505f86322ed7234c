# irc_tile: one of the cluster's four identical tiles, hardened once
kind = "block"
kit = "asap7"
cells = 156000                 # ceiling, twice the tile estimate of 78,000

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8695             # 1.15 GHz core clock
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.025]

# Outline set at RTL freeze from 63% utilization (236 x 123 um); it never grows
[[goal]]
figure = "die_area_um2"
max = 29028
