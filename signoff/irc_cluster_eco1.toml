# ============================================================================
# irc_cluster_eco1.toml : sign-off of the cluster's first functional ECO
# ============================================================================
include = ["signoff/irc_cluster_eco1.limits.toml", "signoff/irc_cluster.bumps.toml"]
design  = "designs/irc_cluster_eco1.json"

# In shift mode both clock ports carry the tester's one shift clock, and the
# shift constraints time the two as one clock. The func constraints bound
# them as asynchronous, so they stay unrelated there.
related_clocks = [["clk", "ring_clk"]]

[files]
synth = "build/irc_cluster_eco1/synth/irc_cluster.v"
def   = "build/irc_cluster_eco1/6_final.def"
gds   = "build/irc_cluster_eco1/6_final.gds"

# ============================================================================
# Frozen release
# ============================================================================
# The ECO starts from the routed cluster of release 1.0.1, which make rebuilds
# from the frozen scripts; its DEF stands for the database here. Tiles,
# macros, pins, outline and the M8 and M9 grid must stay as released, and no
# released cell may move. The exceptions are the released gates that the
# change leaves without loads, which the patch removes, and the new registers
# and the one clock buffer that the clock tree gains.
[frozen]
start  = "build/irc_cluster/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "the release 1.1 ECO removes the released gates of the changed registers' old cones, which nothing else reads, and adds the CYCLES register, the fourth index bit of the ring descriptor and a copy of a leaf clock buffer for them"
# except list: written by scripts/eco/frozen_except.py from the netlist patch
except = [
  "_51598_",
  "_51599_",
  "_51602_",
  "_51605_",
  "_51609_",
  "_51622_",
  "_51623_",
  "_51624_",
  "_52273_",
  "_52274_",
  "_53961_",
  "_53962_",
  "_53964_",
  "_53966_",
  "_53968_",
  "_53970_",
  "_53972_",
  "_53974_",
  "_53976_",
  "_53978_",
  "_53980_",
  "_53982_",
  "_53984_",
  "_53986_",
  "_53989_",
  "_53992_",
  "_53995_",
  "_53998_",
  "_54001_",
  "_54004_",
  "_54006_",
  "_54008_",
  "_54010_",
  "_54012_",
  "_54014_",
  "_54016_",
  "_54018_",
  "_54020_",
  "_54023_",
  "_54026_",
  "_54029_",
  "_54032_",
  "_54035_",
  "_54038_",
  "_59953_",
  "_59956_",
  "_59957_",
  "_59958_",
  "_59959_",
  "_59960_",
  "_59961_",
  "_59963_",
  "_59964_",
  "_59966_",
  "_59967_",
  "_59968_",
  "_59969_",
  "_60000_",
  "_60001_",
  "_60002_",
  "_60003_",
  "_60004_",
  "_60006_",
  "_60007_",
  "_60008_",
  "_60010_",
  "_60011_",
  "_60012_",
  "_60013_",
  "_60014_",
  "_60015_",
  "_60016_",
  "_60017_",
  "_60039_",
  "_60040_",
  "_60041_",
  "_60091_",
  "_60092_",
  "_60093_",
  "_60094_",
  "_60095_",
  "_60096_",
  "_60097_",
  "_60098_",
  "_60103_",
  "_60104_",
  "_60105_",
  "_60106_",
  "_60107_",
  "_60108_",
  "_60109_",
  "_60110_",
  "_60111_",
  "_60112_",
  "_60113_",
  "_60114_",
  "_60115_",
  "_60116_",
  "_60117_",
  "_60118_",
  "_60119_",
  "_60120_",
  "_60121_",
  "_60122_",
  "_60123_",
  "_60124_",
  "_60125_",
  "_60126_",
  "_60127_",
  "_60128_",
  "_60129_",
  "_60130_",
  "_60131_",
  "_60132_",
  "_60133_",
  "_60134_",
  "_60135_",
  "_60136_",
  "_60137_",
  "_60138_",
  "_60139_",
  "_60140_",
  "_60141_",
  "_60142_",
  "_60143_",
  "_60144_",
  "_60145_",
  "_60146_",
  "_60147_",
  "_60148_",
  "_60149_",
  "_60150_",
  "_60151_",
  "_60152_",
  "_60153_",
  "_60154_",
  "_60155_",
  "_60156_",
  "_60157_",
  "_60158_",
  "_60159_",
  "_60160_",
  "_60161_",
  "_60162_",
  "_60163_",
  "_60164_",
  "_60165_",
  "_60166_",
  "_60167_",
  "_60168_",
  "_60169_",
  "_60170_",
  "_60171_",
  "_60172_",
  "_60173_",
  "_60174_",
  "_60175_",
  "_60176_",
  "_60177_",
  "_60178_",
  "_60179_",
  "_60180_",
  "_60181_",
  "_60182_",
  "_60183_",
  "_60184_",
  "_60185_",
  "_60186_",
  "_60187_",
  "_60188_",
  "_60189_",
  "_60190_",
  "_60191_",
  "_60192_",
  "_60193_",
  "_60194_",
  "_60195_",
  "_60196_",
  "_60197_",
  "_60198_",
  "_60199_",
  "_60200_",
  "_60201_",
  "_60202_",
  "_60203_",
  "_60204_",
  "_60205_",
  "_60206_",
  "_60207_",
  "_60208_",
  "_60209_",
  "_60210_",
  "_60211_",
  "_60212_",
  "_60213_",
  "_60489_",
  "_60490_",
  "_60491_",
  "_61835_",
  "_61836_",
  "_61837_",
  "_62777_",
  "_62989_",
  "_62990_",
  "_62991_",
  "_62992_",
  "_63142_",
  "_63143_",
  "load_slew16707",
  "load_slew17399",
  "load_slew17494",
  "load_slew17888",
  "load_slew17889",
  "load_slew17891",
  "load_slew17892",
  "load_slew20743",
  "load_slew20926",
  "load_slew20927",
  "load_slew20928",
  "load_slew20929",
  "rebuffer3811",
  "rebuffer3876",
  "rebuffer4042",
  "rebuffer4043",
  "rebuffer4044",
  "rebuffer4045",
  "u_ring.u_node.req_index[3]$_DFFE_PP_",
  "u_ring.u_regs.cycles[0]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[10]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[11]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[12]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[13]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[14]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[15]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[16]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[17]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[18]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[19]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[1]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[20]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[21]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[22]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[23]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[24]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[25]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[26]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[27]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[28]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[29]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[2]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[30]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[31]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[3]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[4]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[5]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[6]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[7]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[8]$_SDFFE_PP0P_",
  "u_ring.u_regs.cycles[9]$_SDFFE_PP0P_",
  "eco1_clock_buffer_*",
]
# end of except list

# ECO size: bounds derived in the plan, section 8
[[goal]]
figure = "cells_added"
max    = 750

[[goal]]
figure = "cells_removed"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1500

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/irc_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irc_cluster_shift.sdc"]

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
lef  = "build/irc_tile/abstract/irc_tile.lef"
gds  = "build/irc_tile/6_final.gds"
lib  = { slow = "build/irc_tile/abstract/irc_tile_ss.lib", typical = "build/irc_tile/abstract/irc_tile_tt.lib", fast = "build/irc_tile/abstract/irc_tile_ff.lib" }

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

# Ring to core handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_node.req"]
reason = "four-phase request level from the ring node into clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_node.req_write", "u_ring.u_node.req_index", "u_ring.u_node.req_wdata"]
reason = "access descriptor held stable by the ring side while req is high"

# Core to ring handshake and reset status
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_regs.ack", "u_ring.u_regs.core_ready"]
reason = "acknowledge level and core reset status from clk into the ring node"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_regs.ack_err", "u_ring.u_regs.ack_rdata"]
reason = "read data and status held stable by the core while ack is high"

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
