# ============================================================================
# irc_tile_1250.toml : sign-off of the tile of the 1.25 GHz grade
# ============================================================================
include = ["signoff/irc_tile_1250.limits.toml", "signoff/irc_tile_1250.feeds.toml"]
design  = "designs/irc_tile_1250.json"

[files]
synth = "build/irc_tile_1250/synth/irc_tile.v"
def   = "build/irc_tile_1250/6_final.def"
gds   = "build/irc_tile_1250/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/irc_tile_1250_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irc_tile_1250_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# The top keeps 60% of the period outside each tile port register. The 5.0%
# minimum is 40 ps at 800 ps, the earliest that data from the top's
# registers can reach a tile port.
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [5.0, 60]
output_pct = [0, 60]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.040, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_128x64"
lef   = "build/platform/asap7/lef/fakeram7_128x64.lef"
lib   = { typical = "build/platform/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones and the eight chains are stitched by the layout flow"

# ============================================================================
# Power
# ============================================================================

# Feed points are where the cluster's M7 straps cross the tile's M6 supply
# pins (make feeds-grade), included above.
[power]
macro_mw.fakeram7_128x64 = 3.0

# ============================================================================
# Mutants
# ============================================================================

[[mutants.keep]]
module = "fakeram7_128x64"
reason = "the macro model's unknown output after a cycle without enable is its function, and a mutant inside it tests the model, not the design"

# ============================================================================
# Tile testbench
# ============================================================================

[[extra_bench]]
top      = "irc_tile_tb"
files    = ["rtl/irc_pkg.sv",
            "rtl/irc_clock_gate.sv",
            "rtl/irc_dot32.sv",
            "rtl/irc_dot32_csa.sv",
            "rtl/irc_fma64.sv",
            "rtl/irc_fma64_lzc.sv",
            "rtl/irc_panel_bank.sv",
            "rtl/irc_resid_bank.sv",
            "rtl/irc_slice.sv",
            "rtl/irc_sram_128x64.sv",
            "rtl/irc_tile.sv",
            "rtl/irc_tile_out.sv",
            "rtl/irc_tile_seq.sv",
            "rtl/irc_vec_reg.sv",
            "rtl/irc_xbar.sv",
            "models/fakeram7_128x64.sv",
            "tb/irc_tile_tb.sv"]
plusargs = ["+test=tile_panel",
            "+test=tile_resid",
            "+test=tile_mixed",
            "+test=tile_random"]
