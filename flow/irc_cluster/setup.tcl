# ============================================================================
# setup.tcl : cluster outline, tile and band plan, flow settings
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_dir common stage.tcl]
source [file join $flow_dir common reports.tcl]
source [file join $flow_dir common macros.tcl]
source [file join $flow_dir common scan.tcl]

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
# The outline follows from the tile size read from its LEF in the floorplan.
set west_margin        8.0
set east_margin        6.0
set edge_margin        4.0
set tile_channel       10.0
set band_height        92.0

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
set south_pin_span     40.0
set signal_layers      M2-M7
set clock_layers       M4-M7
set tap_distance       25

# ----------------------------------------------------------------------------
# Placement, clock and repair
# ----------------------------------------------------------------------------
set place_density      0.60
set setup_margin       0.0
set hold_margin        0.010
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew     60
set macro_clock_buffer BUFx4_ASAP7_75t_L
set routing_adjustment 0.25
