# ============================================================================
# floorplan.tcl : cluster outline, tiles, band macros and pins
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

# The tile is a block here; a netlist that still defines it is cut down.
set netlist [file join $::env(SYNTH_DIR) irc_cluster.v]
set source [open $netlist]
set text [read $source]
close $source
if {[regexp {\ymodule\s+irc_tile\s*\(} $text]} {
  regsub -all {\ymodule\s+irc_tile\s*\(.*?\yendmodule\y} $text {} text
  set netlist [file join $result_dir irc_cluster.blocks.v]
  set copy [open $netlist w]
  puts $copy $text
  close $copy
}
load_netlist $netlist

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set db [ord::get_db]
set tile_master [$db findMaster irc_tile]
set dbu_tech [[$db getTech] getDbUnitsPerMicron]
set tile_width  [expr {double([$tile_master getWidth]) / $dbu_tech}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu_tech}]

set cluster_width  [expr {$west_margin + 2 * $tile_width + $tile_channel + $east_margin}]
set cluster_height [expr {2 * $edge_margin + 2 * $tile_height + $band_height}]
puts [format "Cluster outline %.2f x %.2f um, tile %.2f x %.2f um" \
  $cluster_width $cluster_height $tile_width $tile_height]

initialize_floorplan -die_area [list 0 0 $cluster_width $cluster_height] \
  -core_area [list 0 0 $cluster_width $cluster_height] -site $site_name
source [file join $platform_dir openRoad make_tracks.tcl]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Tiles 0 and 1 form the south row in R0, tiles 2 and 3 the north row in MX,
# so every tile's port edge faces the band.
set south_y [expr {$edge_margin}]
set band_ly [expr {$edge_margin + $tile_height}]
set band_uy [expr {$band_ly + $band_height}]
set west_x  $west_margin
set east_x  [expr {$west_margin + $tile_width + $tile_channel}]
set tile_sites [dict create \
  0 [list $west_x $south_y R0] \
  1 [list $east_x $south_y R0] \
  2 [list $west_x $band_uy MX] \
  3 [list $east_x $band_uy MX]]

set tiles [macros_of_master irc_tile]
if {[llength $tiles] != 4} {
  error "expected 4 tiles, found [llength $tiles]"
}
foreach tile $tiles {
  set index [index_after tile [$tile getName]]
  lassign [dict get $tile_sites $index] x y orientation
  place_macro_at $tile $x $y $orientation
}

# ----------------------------------------------------------------------------
# Band macros
# ----------------------------------------------------------------------------
# Two mirrored pairs at the band centre, x store west and b store east. In
# each pair the macro of the even rows (MY) faces the odd one (R0) across a
# shared pin channel.
#
# The band height is set by the spine that crosses the macro column. The
# tiles block M1 to M6 and M7 runs north-south, so every east-west net runs
# in the band. Over the macros only M6 is free (13.5 tracks per um after the
# straps), and beside them M2, M4 and M6 give 56.5 tracks per um. Up to
# 1,620 nets cross the column at the placed netlist:
#
#   band     free height   tracks across the column   use
#   92 um     8 um         1,134 + 452   = 1,586       97 %
#   104 um   20 um         1,134 + 1,130 = 2,264       72 %
#
# A 92 um band failed global routing at the column. At 104 um the macros
# keep 10 um of M2, M4 and M6 above and below them.
set store_master [$db findMaster $store_macro]
set store_width  [expr {double([$store_master getWidth]) / $dbu_tech}]
set store_height [expr {double([$store_master getHeight]) / $dbu_tech}]
set pair_width   [expr {2 * $store_width + $store_channel}]
set store_y      [expr {$band_ly + ($band_height - $store_height) / 2}]
set centre_x     [expr {$cluster_width / 2}]

set pairs [dict create]
foreach inst [macros_of_master $store_macro] {
  set name [$inst getName]
  if {[regexp {(^|[._/])u_x([._/]|$)} $name]} {
    dict lappend pairs x $inst
  } elseif {[regexp {(^|[._/])u_b([._/]|$)} $name]} {
    dict lappend pairs b $inst
  } else {
    error "store macro $name is neither an x nor a b macro"
  }
}
set pair_x [dict create \
  x [expr {$centre_x - $store_pair_gap / 2 - $pair_width}] \
  b [expr {$centre_x + $store_pair_gap / 2}]]
foreach vector {x b} {
  lassign [split_low_high [dict get $pairs $vector]] even odd
  set x [dict get $pair_x $vector]
  place_macro_at $even $x $store_y MY
  place_macro_at $odd [expr {$x + $store_width + $store_channel}] $store_y R0
  add_soft_blockage [expr {$x + $store_width}] $store_y \
    [expr {$x + $store_width + $store_channel}] [expr {$store_y + $store_height}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Panel stream and scan inputs on the west edge within the band, results and
# scan outputs on the east edge within the band, clocks, resets and the ring
# on the south edge at the south-west corner.
set south_pins [get_ports {rst_n ring_clk ring_rst_n ring_in_* ring_out_*}]
set west_pins  [get_ports {pnl_* scan_in* scan_en test_mode}]
set east_pins  [get_ports {res_* scan_out*}]
set band_range [format "%.2f-%.2f" [expr {$band_ly + 1}] [expr {$band_uy - 1}]]

# The clock pin sits in the west margin, under the trunk
place_pin -pin_name clk -layer M5 -location [list $clock_pin_x 0] -force_to_die_boundary
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$west_margin + 1}]-$south_pin_span
set_io_pin_constraint -pin_names $west_pins -region left:$band_range
set_io_pin_constraint -pin_names $east_pins -region right:$band_range
# Side pins stay on M4. On M6 they met the supply straps at the die edge,
# and the router left shorts and spacing faults against VDD and VSS there.
place_pins -hor_layers {M4} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Rows, taps and scan
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

swap_scan_flops

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source [file join $flow_dir irc_cluster pdn.tcl]

report_stage 2_floorplan
save_stage 2_floorplan
