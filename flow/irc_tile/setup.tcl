# ============================================================================
# setup.tcl : tile outline, macro plan and flow settings
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_dir common stage.tcl]
source [file join $flow_dir common ports.tcl]
source [file join $flow_dir common reports.tcl]
source [file join $flow_dir common macros.tcl]
source [file join $flow_dir common scan.tcl]

kit_macro fakeram7_128x64

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core area follows from the target utilization, counted as standard
# cells, taps and macros over the core, of the placed and scan-inserted
# netlist. The placed cell area is that of the last placement of the current
# netlist, and the margin on it is held for the timing fixes still to come
# (RTL and synthesis changes that add logic), so that the outline never grows.
set target_utilization 0.63
set placed_cell_area   10660.4
set fix_margin         0.02
set bank_macro_area    361.152
set bank_macro_count   20
set row_height         0.27
set frozen_tile_area   29028.0

# The core stops short of the port edge, so the M5 straps end clear of the
# M5 pins (end-of-line keep-out).
set port_edge_margin   1.08

set used_area [expr {$placed_cell_area * (1 + $fix_margin) + $bank_macro_count * $bank_macro_area}]
set core_area [expr {$used_area / $target_utilization}]

# The shape follows from the cluster's aspect ratio. Two tiles side by side
# with the frame's margins and channel, over two tiles, the band and the edge
# margins, give
#   2 w + frame_x = aspect (2 (c + port_edge_margin) + frame_y)
# for tile width w and core height c, so with w c equal to the core area,
#   aspect c^2 + offset c - core_area = 0.
source [file join $flow_dir common frame.tcl]
set frame_x [expr {$west_margin + $tile_channel + $east_margin}]
set frame_y [expr {$band_height + 2 * $edge_margin}]
set offset  [expr {$cluster_aspect * ($port_edge_margin + $frame_y / 2) - $frame_x / 2}]
set core_height_exact [expr {(sqrt($offset * $offset + 4 * $cluster_aspect * $core_area) - $offset) / (2 * $cluster_aspect)}]
set core_height [expr {round($core_height_exact / $row_height) * $row_height}]
set tile_height [expr {$core_height + $port_edge_margin}]
set tile_width  [expr {ceil($core_area / $core_height)}]
if {$tile_width * $tile_height > $frozen_tile_area} {
  error [format "tile outline %.2f x %.2f um exceeds the frozen %.0f um2" $tile_width $tile_height $frozen_tile_area]
}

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
set scan_out_buffer    BUFx12f_ASAP7_75t_L

# Chains take consecutive runs of the ordered registers (contiguous) or every
# eighth register each (interleaved). A span {from to} in um keeps the scan
# ports in that stretch of the port edge; an empty one leaves them free.
set scan_chain_order   contiguous
set scan_in_span       {}
set scan_out_span      {}

# Func constraints hold scan_en at 0, which leaves its tree without slews,
# so repair would never size it. Each electrical repair releases the enable
# for its own run, and the timing repairs still see it held.
proc repair_design_with_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
set place_density      0.70
# Margins are in ps, the libraries' unit. Hold is repaired only where it
# misses the margin, without the padding of ends that meet it narrowly.
set setup_margin       0.0
set hold_margin        6.0

# Setup repair before routing changes only the cells of failing paths (1),
# or sizes every path for slack and area together (0)
set setup_repair_failing_only 0

# Input port hold after the final repair (ps). Every input path keeps this
# much hold margin at each corner as the timing views read it. The cell
# delays are the least that a delay cell adds there, and no cell goes where
# setup would fall below the floor.
set port_hold_target      12.0
set port_hold_cell        BUFx2_ASAP7_75t_L
set port_hold_delays      {ss 15.0 tt 10.0 ff 7.0}
set port_hold_setup_floor 30.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew     40

# Macro clock buffers: level above the leaves and cell, tried in this order.
# The macros are clocked this far (ps) ahead of their registers at SS, for
# the 50 ps hold time of their typical-only views, and must stay within
# 40 ps of them and inside the tile's 60 ps window. Two levels up only the
# weakest buffer is tried: strong buffers there read 20 to 30 ps earlier once
# routed than the placement estimate gave, the weak one and the leaves'
# input nets within 10 ps.
set macro_clock_lead   20.0
set macro_clock_choices {
  {1 BUFx12f_ASAP7_75t_SL}
  {1 BUFx12f_ASAP7_75t_L}
  {1 BUFx8_ASAP7_75t_L}
  {1 BUFx4_ASAP7_75t_L}
  {2 BUFx4_ASAP7_75t_L}
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set routing_adjustment 0.25

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------
# A second implementation of the module, such as a speed grade, gives its own
# values last.
if {[info exists ::env(LEVEL_SETUP)]} {
  source $::env(LEVEL_SETUP)
}
