# ============================================================================
# floorplan.tcl : tile outline, macro columns, pins, taps and scan swap
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

load_netlist $::env(SYNTH_DIR)/irc_tile.v

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
initialize_floorplan -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list 0 0 $tile_width [expr {$tile_height - $port_edge_margin}]] -site $site_name
source [file join $platform_dir openRoad make_tracks.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------
# Each bank is one row: the low macro (MY) and the high macro (R0) face each
# other across the pin channel. Residual banks take the top row of each pair.
# Rows stand a little apart, because a wire to a pin at a macro's lower edge
# breaks M4 spacing to the obstruction of an abutting macro below.
set panel_banks [dict create]
set resid_banks [dict create]
foreach inst [macros_of_master $bank_macro] {
  set name [$inst getName]
  set resid [index_after resid $name]
  if {$resid ne ""} {
    dict lappend resid_banks $resid $inst
    continue
  }
  set bank [index_after bank $name]
  if {$bank eq ""} {
    error "macro $name belongs to no panel or residual bank"
  }
  dict lappend panel_banks $bank $inst
}
if {[dict size $panel_banks] != 8 || [dict size $resid_banks] != 2} {
  error "expected 8 panel banks and 2 residual banks, found [dict size $panel_banks] and [dict size $resid_banks]"
}

set macro_master [[ord::get_db] findMaster $bank_macro]
set macro_width  [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set pair_width   [expr {2 * $macro_width + $pin_channel}]

set columns [list \
  [list $core_lx                          $west_banks 0] \
  [list [expr {$core_ux - $pair_width}]   $east_banks 1]]
foreach column $columns {
  lassign $column column_x banks resid
  set rows {}
  foreach bank $banks {
    lappend rows [dict get $panel_banks $bank]
  }
  lappend rows [dict get $resid_banks $resid]

  set y $core_ly
  foreach macros $rows {
    lassign [split_low_high $macros] low high
    place_macro_at $low  $column_x $y MY
    place_macro_at $high [expr {$column_x + $macro_width + $pin_channel}] $y R0
    set y [expr {$y + $macro_height + $macro_row_gap}]
  }

  # The channel is kept clear of global placement, so the bank mux and read
  # register that legalization puts there find room.
  set channel_lx [expr {$column_x + $macro_width}]
  add_soft_blockage $channel_lx $core_ly [expr {$channel_lx + $pin_channel}] [expr {$y - $macro_row_gap}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every port sits on the north (port) edge, the clock at its middle.
place_pin -pin_name clk -layer $pin_layer \
  -location [list [expr {($core_lx + $core_ux) / 2}] $tile_height] -force_to_die_boundary
set spans [dict create]
foreach {pattern span} [list scan_in* $scan_in_span scan_out* $scan_out_span] {
  if {[llength $span] == 2} {
    set_io_pin_constraint -pin_names [get_ports $pattern] -region top:[join $span -]
    dict set spans $pattern $span
  }
}
set free_ports {}
foreach port [get_ports *] {
  set spanned 0
  foreach pattern [dict keys $spans] {
    if {[string match $pattern [get_name $port]]} {
      set spanned 1
    }
  }
  if {!$spanned} {
    lappend free_ports $port
  }
}
set_io_pin_constraint -pin_names $free_ports -region top:*
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Rows, taps and scan
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

swap_scan_flops

# Outline against the netlist as it stands before placement
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Outline %.0f x %.1f um for %.1f um2 of placed cells (%.0f %% margin) and macros; %.1f um2 at the floorplan" \
  $tile_width $tile_height $placed_cell_area [expr {100 * $fix_margin}] $netlist_area]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source [file join $flow_dir irc_tile pdn.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

report_stage 2_floorplan
save_stage 2_floorplan
