# irc_tile_1250: the tile of the 1.25 GHz speed grade, same RTL and outline as irc_tile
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
period_ns = 0.800              # 1.25 GHz core clock of the speed grade
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.025]

# The released tile outline (frozen at 63% utilization); the speed grade keeps it
[[goal]]
figure = "die_area_um2"
max = 29028
