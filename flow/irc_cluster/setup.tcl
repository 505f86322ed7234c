# ============================================================================
# setup.tcl : cluster outline, tile and band plan, flow settings
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_dir common stage.tcl]
source [file join $flow_dir common ports.tcl]
source [file join $flow_dir common reports.tcl]
source [file join $flow_dir common macros.tcl]
source [file join $flow_dir common scan.tcl]
source [file join $flow_dir irc_cluster buffers.tcl]

kit_macro fakeram_256x128

# Tile views from the tile's own run
set tile_view_dir [file normalize $::env(TILE_VIEW_DIR)]
set tile_liberty [dict create]
foreach corner {ss ff tt} {
  dict set tile_liberty $corner [file join $tile_view_dir irc_tile_$corner.lib]
}
add_macro_view [file join $tile_view_dir irc_tile.lef] $tile_liberty

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline follows from the tile size read from its LEF in the floorplan,
# and the margins, channel and band of the frame.
source [file join $flow_dir common frame.tcl]

# ----------------------------------------------------------------------------
# Band macros
# ----------------------------------------------------------------------------
set store_macro        fakeram_256x128
set store_channel      10.0
set store_pair_gap     12.0
set macro_halo_x       1.0
set macro_halo_y       1.0
set tile_halo          1.0

# ----------------------------------------------------------------------------
# Pins, layers and grid
# ----------------------------------------------------------------------------
set clock_pin_x        4.0
set south_pin_span     48.0
set signal_layers      M2-M7
set clock_layers       M4-M7
set tap_distance       25

# ----------------------------------------------------------------------------
# Placement, clock and repair
# ----------------------------------------------------------------------------
set place_density      0.60
set setup_margin       0.0
set hold_margin        0.010
# The final repair on extracted parasitics leaves this much hold slack (ps),
# because the sign-off extraction reads a few ps apart from the flow's.
set eco_hold_margin    6.0

# Input port hold after the final repair (ps). Every input path keeps this
# much hold margin at each corner as the timing views read it. The cell
# delays are the least that a delay cell adds there, and no cell goes where
# setup would fall below the floor.
set port_hold_target      12.0
set port_hold_cell        BUFx2_ASAP7_75t_L
set port_hold_delays      {ss 15.0 tt 10.0 ff 7.0}
set port_hold_setup_floor 30.0
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew     60
set routing_adjustment 0.25

# Store macro clock buffers: level above the leaves and cell, tried in this
# order for a lead (ps) ahead of the macro's registers at SS, as in the tiles.
# The registers that feed the stores hang on later leaves than the one next
# to each macro, so the leaves' input nets alone leave the macros late, and
# strong buffers two levels up are tried as well. Here those moved by 5 to
# 11 ps once routed.
set macro_clock_lead   20.0
set macro_clock_choices {
  {1 BUFx12f_ASAP7_75t_SL}
  {2 BUFx4_ASAP7_75t_L}
  {2 BUFx8_ASAP7_75t_L}
  {2 BUFx12f_ASAP7_75t_L}
  {2 BUFx12f_ASAP7_75t_SL}
}

# ----------------------------------------------------------------------------
# Clock trunk and long nets
# ----------------------------------------------------------------------------
# Trunk buffers stand up to 220 um apart. At SS a BUFx12f costs about 23 ps
# and 85 um of M6 or M7 about 7 ps, so few long stages reach the tile pins
# soonest.
set trunk_buffer       BUFx12f_ASAP7_75t_L
set trunk_spacing      220.0
set trunk_layers       M6-M7
set delay_buffer       BUFx12f_ASAP7_75t_L
set long_net_buffer    BUFx12f_ASAP7_75t_SL
set long_net_spacing   140.0
set long_net_layers    M6-M7

# Tiles whose scan outputs get a buffer chain to the east edge
set scan_output_chain_tiles {0 2}

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
# The flow leaves scan_en free, so that repair also sees the shift paths and
# builds a tree for the scan enable. Paths from scan_en itself are not timed
# here, because its budget is the shift mode's 3 ns, which sign-off checks.
# The flow holds test_mode at 1, so that the raw resets' paths through the
# synchronizer bypass, which bind in shift mode, are repaired. The
# synchronized resets of func mode use the same tree with more slack.
proc set_test_ports {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------
# A second implementation of the module, such as a speed grade, gives its own
# values last.
if {[info exists ::env(LEVEL_SETUP)]} {
  source $::env(LEVEL_SETUP)
}
