# irc_cluster_1250_eco2: the grade's top after its first metal-only fix, held to the same bars as irc_cluster_1250
kind = "block"
kit = "asap7"
cells = 60000                  # ceiling, twice the top estimate of 30,000

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.800           # crossings between clk and ring_clk, and asynchronous inputs

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800              # 1.25 GHz core clock of the speed grade
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0                # 250 MHz configuration ring, asynchronous to clk
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift on the core clock port
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift on the ring clock port
uncertainty_ns = [0.008, 0.100]

# The accelerator's side of each port is wire-bound and keeps its delay in the
# faster grade, so the port budgets are those of the 1.15 GHz cluster.
# Stream ports: inputs (pnl_valid, pnl_data, pnl_last, res_ready) and outputs (pnl_ready, res_*)
[[timing.port]]
name = ["pnl_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports in functional mode, where only scan_out is timed
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_fp32_products_per_cycle"
min = 32.0

# The released cluster outline; the speed grade keeps it, its pins and its bumps
[[goal]]
figure = "die_area_um2"
max = 177568
