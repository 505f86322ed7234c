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
# change leaves without loads and the released registers that it drops, which
# the patch removes, and the new registers and the clock buffers that the
# clock tree gains.
[frozen]
start  = "build/irc_cluster/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "the ECO removes the released gates of the changed registers' old cones, which nothing else reads, the core handshake's state and fill registers and the buffers on their scan path, and adds the CYCLES register, the fourth index bit of the ring descriptor, the handshake reset synchronizer, the new acknowledge-side registers and copies of leaf clock buffers for them"
# except list: written by scripts/eco/frozen_except.py from the netlist patch
except = [
  "_37015_",
  "_51597_",
  "_51598_",
  "_51599_",
  "_51602_",
  "_51605_",
  "_51606_",
  "_51608_",
  "_51609_",
  "_51622_",
  "_51623_",
  "_51624_",
  "_52265_",
  "_52268_",
  "_52270_",
  "_52271_",
  "_52273_",
  "_52274_",
  "_52301_",
  "_52302_",
  "_52303_",
  "_52304_",
  "_52305_",
  "_52306_",
  "_52307_",
  "_52308_",
  "_52309_",
  "_52310_",
  "_52311_",
  "_52312_",
  "_52313_",
  "_52314_",
  "_52316_",
  "_52317_",
  "_52318_",
  "_52319_",
  "_52320_",
  "_52321_",
  "_52322_",
  "_52323_",
  "_52324_",
  "_52325_",
  "_52326_",
  "_52327_",
  "_52328_",
  "_52329_",
  "_52330_",
  "_52331_",
  "_52332_",
  "_52333_",
  "_52334_",
  "_52335_",
  "_52336_",
  "_52337_",
  "_52338_",
  "_52339_",
  "_52340_",
  "_52341_",
  "_52342_",
  "_52343_",
  "_52344_",
  "_52345_",
  "_52346_",
  "_52347_",
  "_52348_",
  "_52349_",
  "_52350_",
  "_52351_",
  "_52352_",
  "_52353_",
  "_52354_",
  "_52355_",
  "_52356_",
  "_52357_",
  "_52358_",
  "_52359_",
  "_52360_",
  "_52361_",
  "_52362_",
  "_52363_",
  "_52364_",
  "_52365_",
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
  "_53987_",
  "_53989_",
  "_53990_",
  "_53992_",
  "_53993_",
  "_53995_",
  "_53996_",
  "_53998_",
  "_53999_",
  "_54001_",
  "_54002_",
  "_54004_",
  "_54006_",
  "_54008_",
  "_54010_",
  "_54012_",
  "_54014_",
  "_54016_",
  "_54018_",
  "_54020_",
  "_54021_",
  "_54023_",
  "_54024_",
  "_54026_",
  "_54027_",
  "_54029_",
  "_54030_",
  "_54032_",
  "_54033_",
  "_54035_",
  "_54036_",
  "_54038_",
  "_55263_",
  "_55264_",
  "_55265_",
  "_55266_",
  "_55267_",
  "_55268_",
  "_55269_",
  "_55270_",
  "_55271_",
  "_55272_",
  "_55273_",
  "_55274_",
  "_55275_",
  "_55276_",
  "_58928_",
  "_59951_",
  "_59952_",
  "_59953_",
  "_59954_",
  "_59956_",
  "_59957_",
  "_59958_",
  "_59959_",
  "_59960_",
  "_59961_",
  "_59962_",
  "_59963_",
  "_59964_",
  "_59965_",
  "_59966_",
  "_59967_",
  "_59968_",
  "_59969_",
  "_59970_",
  "_59971_",
  "_59972_",
  "_59973_",
  "_59974_",
  "_59975_",
  "_59976_",
  "_59977_",
  "_59978_",
  "_59979_",
  "_59980_",
  "_59981_",
  "_59982_",
  "_59983_",
  "_59984_",
  "_59985_",
  "_59986_",
  "_59987_",
  "_59988_",
  "_59989_",
  "_59990_",
  "_59991_",
  "_59992_",
  "_59993_",
  "_59994_",
  "_59995_",
  "_59996_",
  "_59997_",
  "_59998_",
  "_59999_",
  "_60000_",
  "_60001_",
  "_60002_",
  "_60003_",
  "_60004_",
  "_60005_",
  "_60006_",
  "_60007_",
  "_60008_",
  "_60009_",
  "_60010_",
  "_60011_",
  "_60012_",
  "_60013_",
  "_60014_",
  "_60015_",
  "_60016_",
  "_60017_",
  "_60018_",
  "_60019_",
  "_60020_",
  "_60021_",
  "_60022_",
  "_60023_",
  "_60024_",
  "_60025_",
  "_60026_",
  "_60027_",
  "_60028_",
  "_60029_",
  "_60030_",
  "_60031_",
  "_60032_",
  "_60033_",
  "_60034_",
  "_60035_",
  "_60036_",
  "_60037_",
  "_60038_",
  "_60039_",
  "_60040_",
  "_60041_",
  "_60042_",
  "_60043_",
  "_60044_",
  "_60045_",
  "_60046_",
  "_60047_",
  "_60048_",
  "_60049_",
  "_60050_",
  "_60051_",
  "_60052_",
  "_60053_",
  "_60054_",
  "_60055_",
  "_60056_",
  "_60057_",
  "_60058_",
  "_60059_",
  "_60060_",
  "_60061_",
  "_60062_",
  "_60063_",
  "_60064_",
  "_60065_",
  "_60066_",
  "_60067_",
  "_60068_",
  "_60069_",
  "_60070_",
  "_60071_",
  "_60072_",
  "_60073_",
  "_60074_",
  "_60075_",
  "_60076_",
  "_60077_",
  "_60078_",
  "_60079_",
  "_60080_",
  "_60081_",
  "_60082_",
  "_60083_",
  "_60084_",
  "_60091_",
  "_60092_",
  "_60093_",
  "_60094_",
  "_60095_",
  "_60096_",
  "_60097_",
  "_60098_",
  "_60099_",
  "_60102_",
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
  "_60215_",
  "_60216_",
  "_60217_",
  "_60219_",
  "_60221_",
  "_60246_",
  "_60248_",
  "_60250_",
  "_60252_",
  "_60254_",
  "_60256_",
  "_60258_",
  "_60260_",
  "_60262_",
  "_60264_",
  "_60266_",
  "_60267_",
  "_60268_",
  "_60270_",
  "_60272_",
  "_60274_",
  "_60276_",
  "_60278_",
  "_60280_",
  "_60282_",
  "_60284_",
  "_60286_",
  "_60288_",
  "_60290_",
  "_60292_",
  "_60294_",
  "_60295_",
  "_60296_",
  "_60297_",
  "_60298_",
  "_60299_",
  "_60300_",
  "_60301_",
  "_60302_",
  "_60303_",
  "_60304_",
  "_60305_",
  "_60306_",
  "_60307_",
  "_60308_",
  "_60309_",
  "_60310_",
  "_60311_",
  "_60312_",
  "_60313_",
  "_60314_",
  "_60315_",
  "_60316_",
  "_60317_",
  "_60318_",
  "_60319_",
  "_60320_",
  "_60323_",
  "_60325_",
  "_60327_",
  "_60329_",
  "_60330_",
  "_60331_",
  "_60332_",
  "_60334_",
  "_60335_",
  "_60337_",
  "_60339_",
  "_60341_",
  "_60343_",
  "_60345_",
  "_60347_",
  "_60349_",
  "_60351_",
  "_60353_",
  "_60355_",
  "_60357_",
  "_60359_",
  "_60361_",
  "_60363_",
  "_60365_",
  "_60367_",
  "_60369_",
  "_60371_",
  "_60373_",
  "_60375_",
  "_60377_",
  "_60379_",
  "_60381_",
  "_60383_",
  "_60385_",
  "_60387_",
  "_60389_",
  "_60391_",
  "_60393_",
  "_60395_",
  "_60397_",
  "_60489_",
  "_60490_",
  "_60491_",
  "_60700_",
  "_61835_",
  "_61836_",
  "_61837_",
  "_61843_",
  "_61844_",
  "_61845_",
  "_61900_",
  "_62777_",
  "_62989_",
  "_62990_",
  "_62991_",
  "_62992_",
  "_62999_",
  "_63023_",
  "_63024_",
  "_63053_",
  "_63054_",
  "_63142_",
  "_63143_",
  "_63145_",
  "_63146_",
  "load_slew16061",
  "load_slew16706",
  "load_slew16707",
  "load_slew16708",
  "load_slew16709",
  "load_slew16710",
  "load_slew16711",
  "load_slew16712",
  "load_slew16713",
  "load_slew16714",
  "load_slew16715",
  "load_slew16716",
  "load_slew16717",
  "load_slew16718",
  "load_slew16719",
  "load_slew16720",
  "load_slew16721",
  "load_slew16722",
  "load_slew16723",
  "load_slew16724",
  "load_slew17295",
  "load_slew17397",
  "load_slew17399",
  "load_slew17400",
  "load_slew17494",
  "load_slew17888",
  "load_slew17889",
  "load_slew17891",
  "load_slew17892",
  "load_slew18559",
  "load_slew19114",
  "load_slew19318",
  "load_slew20732",
  "load_slew20733",
  "load_slew20743",
  "load_slew20744",
  "load_slew20745",
  "load_slew20746",
  "load_slew20814",
  "load_slew20815",
  "load_slew20926",
  "load_slew20927",
  "load_slew20928",
  "load_slew20929",
  "load_slew21083",
  "load_slew21174",
  "load_slew22354",
  "load_slew22355",
  "load_slew22356",
  "load_slew22575",
  "rebuffer195",
  "rebuffer3572",
  "rebuffer3624",
  "rebuffer3625",
  "rebuffer3626",
  "rebuffer3811",
  "rebuffer3876",
  "rebuffer3890",
  "rebuffer4041",
  "rebuffer4042",
  "rebuffer4043",
  "rebuffer4044",
  "rebuffer4045",
  "rebuffer4171",
  "rebuffer4172",
  "rebuffer4291",
  "u_ring.u_regs.ack$_SDFFE_PP0P_",
  "u_ring.u_regs.core_ready$_SDFFE_PP0P_",
  "u_ring.u_regs.fill_q[0]$_SDFFE_PP0P_",
  "u_ring.u_regs.fill_q[1]$_SDFFE_PP0P_",
  "u_ring.u_regs.state_q[0]$_SDFFE_PP0P_",
  "u_ring.u_regs.state_q[1]$_SDFFE_PP0P_",
  "u_handshake_reset.stage1_q$_DFF_PP0_",
  "u_handshake_reset.stage2_q$_DFF_PP0_",
  "u_ring.u_node.ack_seen_q$_SDFFE_PP0P_",
  "u_ring.u_node.req_index[3]$_DFFE_PP_",
  "u_ring.u_regs.ack_q$_DFFE_PP_",
  "u_ring.u_regs.core_ready$_SDFF_PP1_",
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
max    = 1300

[[goal]]
figure = "cells_removed"
max    = 800

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2500

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/irc_cluster_eco1_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irc_cluster_eco1_shift.sdc"]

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
