# ============================================================================
# setup.tcl : tile outline, macro plan and flow settings
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_dir common stage.tcl]
source [file join $flow_dir common reports.tcl]
source [file join $flow_dir common macros.tcl]
source [file join $flow_dir common scan.tcl]

kit_macro fakeram7_128x64

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Set once from 63 % utilization (cells, taps and macros over the core) of the
# placed, scan-inserted netlist; the floorplan report prints the figure.
set target_utilization 0.63
set tile_width         210.0
set tile_height        123.0

# The core stops short of the port edge, so the M5 straps end clear of the
# M5 pins (end-of-line keep-out).
set port_edge_margin   1.08

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------
set bank_macro         fakeram7_128x64
set pin_channel        6.0
set macro_row_gap      1.08
set macro_halo_x       1.0
set macro_halo_y       0.54
set west_banks         {0 1 2 3}
set east_banks         {4 5 6 7}

# ----------------------------------------------------------------------------
# Pins, layers and grid
# ----------------------------------------------------------------------------
set pin_layer          M5
set signal_layers      M2-M6
set clock_layers       M4-M6
set tap_distance       25
set scan_chains        8

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
set place_density      0.70
set setup_margin       0.0
set hold_margin        0.010

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew     40
set macro_clock_buffer BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set routing_adjustment 0.25
