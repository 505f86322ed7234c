# ============================================================================
# irc_cluster_1250_eco2.toml : sign-off of the grade's metal-only fix
# ============================================================================
include = ["signoff/irc_cluster_1250_eco2.limits.toml", "signoff/irc_cluster.bumps.toml"]
design  = "designs/irc_cluster_1250_eco2.json"

# In shift mode both clock ports carry the tester's one shift clock, and the
# shift constraints time the two as one clock. The func constraints bound
# them as asynchronous, so they stay unrelated there.
related_clocks = [["clk", "ring_clk"]]

[files]
synth = "build/irc_cluster_1250_eco2/synth/irc_cluster.v"
def   = "build/irc_cluster_1250_eco2/6_final.def"
gds   = "build/irc_cluster_1250_eco2/6_final.gds"

# ============================================================================
# Frozen base
# ============================================================================
# The fix starts from the routed base of the grade, which make rebuilds from
# the frozen scripts; its DEF stands for the database here. The base layers
# stay as built, fill included, and V4 and every layer above it keep their
# wires and vias, so only M1 to M4 and V1 to V3 change (seven masks).
[frozen]
start  = "build/irc_cluster_1250/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only fix: spare cells of the base are wired on M1 to M4, and no cell or upper-layer wire changes"

# Fix size: no cell is added, removed, moved or resized, and only the nets
# that the fix connects or cuts are routed again (plan, section 10)
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 66

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/irc_cluster_1250_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irc_cluster_1250_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_128x64"
lef   = "build/platform/asap7/lef/fakeram7_128x64.lef"
lib   = { typical = "build/platform/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
lef   = "build/platform/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "build/platform/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.sv"]

# The tile is hardened once and placed four times.
[[macro]]
name = "irc_tile"
lef  = "build/irc_tile_1250/abstract/irc_tile.lef"
gds  = "build/irc_tile_1250/6_final.gds"
lib  = { slow = "build/irc_tile_1250/abstract/irc_tile_ss.lib", typical = "build/irc_tile_1250/abstract/irc_tile_tt.lib", fast = "build/irc_tile_1250/abstract/irc_tile_ff.lib" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain ones and the four top chains are stitched by the layout flow"

# ============================================================================
# Crossings
# ============================================================================

# Reset synchronizers, bypassed by test_mode in the shift mode
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each raw reset asserts asynchronously and is released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly and holds them during shift"

# The core side of the ring handshake takes the ring reset from the ring side's synchronizer
[[crossing]]
scheme = "reset"
from   = ["u_ring_reset.stage2_q"]
reason = "the synchronized ring reset asserts asynchronously at the core side's own two-stage synchronizer and is released through it in clk"

# Ring to core handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_node.req"]
reason = "four-phase request level from the ring node into clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_node.req_write", "u_ring.u_node.req_index", "u_ring.u_node.req_wdata"]
reason = "access descriptor loaded by the ring side as it raises req and held until it raises the next one"

# Core to ring handshake and reset status
[[crossing]]
scheme   = "synchroniser"
from     = ["u_ring.u_regs.ack_q"]
gated_by = ["u_handshake_reset.stage2_q"]
reason   = "acknowledge level from clk into the ring node, raised by the core side's handshake reset from the moment that reset asserts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_regs.core_ready"]
reason = "core reset status from clk into the ring node"

[[crossing]]
scheme = "reset"
from   = ["u_handshake_reset.stage2_q"]
to     = ["u_ring.u_node.u_ack_sync.stage1_q"]
reason = "the core side's synchronized ring reset raises the acknowledge from the moment it asserts, and reaches the ring side only through the acknowledge's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_regs.ack_err", "u_ring.u_regs.ack_rdata"]
reason = "read data and status written only as the core takes a request, after the ring side has seen the previous acknowledge low, and held while ack is high; a core reset changes neither them nor ack"

# ============================================================================
# Power
# ============================================================================

# Feed points are the accelerator's bumps on the M9 straps, on a 40 um grid
# for each rail, in signoff/irc_cluster.bumps.toml (make bumps writes it from
# the routed DEF).
# The 128x64 macros lie inside the tiles, whose power is the tile's own run's.
[power]
macro_mw.fakeram_256x128 = 7.0

# ============================================================================
# Coverage
# ============================================================================

[[coverage.exclude]]
module = "irc_ctrl"
text   = ["default: finish = 1'b1;"]
reason = "while busy the operation register holds only the four codes that an OP write accepts"

[[coverage.exclude]]
module = "irc_regs"
text   = ["default: ;"]
reason = "a write reaches this case only for the writable registers; every other index ends with ERR before it"

# ============================================================================
# Mutants
# ============================================================================

[[mutants.keep]]
module = "fakeram7_128x64"
reason = "the macro model's unknown output after a cycle without enable is its function, and a mutant inside it tests the model, not the design"

[[mutants.keep]]
module = "fakeram_256x128"
reason = "the macro model's unknown output after a cycle without enable is its function, and a mutant inside it tests the model, not the design"
