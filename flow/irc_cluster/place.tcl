# ============================================================================
# place.tcl : cluster placement, scan stitching and placed timing
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

restore_stage 2_floorplan
set_test_ports

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
# Chains 32 to 34 take the core clock's registers, chain 35 the ring's.
# Spare groups, where the level has them, join before the chains are cut.
global_placement -density $place_density -skip_io
if {[info exists spare_pitch]} {
  source [file join $flow_dir irc_cluster spares.tcl]
}
stitch_scan_chains clk      [scan_chain_ports 32 3]
stitch_scan_chains ring_clk [scan_chain_ports 35 1]

# ----------------------------------------------------------------------------
# Scan ports across the band
# ----------------------------------------------------------------------------
# Scan outputs of tiles 0 and 2 run about 350 um to the east edge, and scan
# inputs of tiles 1 and 3 as far from the west edge, against the 390 ps and
# 350 ps port budgets of func mode. Each gets a chain of large buffers along
# a free lane beside the store macros, routed on M6 and M7 and left alone by
# the repair steps, because repair strings small buffers on them and misses
# the budget. The tiles listed in scan_output_chain_tiles get such chains on
# their outputs, the others on their inputs.
lassign [band_limits] band_ly band_uy
set block [ord::get_db_block]
set scan_links {}
foreach tile [macros_of_master irc_tile] {
  set index [index_after tile [$tile getName]]
  if {$index in $scan_output_chain_tiles} {
    lappend scan_links [list $tile $index out]
  }
  if {$index ni {0 2}} {
    lappend scan_links [list $tile $index in]
  }
}
foreach link $scan_links {
  lassign $link tile index direction
  set lane_y [expr {$index < 2 ? $band_ly + 5 : $band_uy - 5}]
  for {set bit 0} {$bit < 8} {incr bit} {
    set chain [expr {8 * $index + $bit}]
    if {$direction eq "out"} {
      set iterm [$tile findITerm "scan_out\[$bit\]"]
      set port [$block findBTerm "scan_out\[$chain\]"]
    } else {
      set iterm [$tile findITerm "scan_in\[$bit\]"]
      set port [$block findBTerm "scan_in\[$chain\]"]
    }
    set net [$port getNet]
    if {[$iterm getNet] ne $net} {
      error "[$port getName] is not wired straight to its tile"
    }
    lassign [iterm_location $iterm] pin_x pin_y
    lassign [port_location $port] port_x port_y
    if {$direction eq "out"} {
      set end_x [expr {$port_x - 3}]
      set corners [list [list $pin_x $pin_y] [list $pin_x $lane_y] [list $end_x $lane_y] [list $end_x $port_y]]
      set name scan_out${chain}_buf
      set load $port
    } else {
      set end_x [expr {$port_x + 3}]
      set corners [list [list $end_x $port_y] [list $end_x $lane_y] [list $pin_x $lane_y] [list $pin_x $pin_y]]
      set name scan_in${chain}_buf
      set load $iterm
    }
    if {$direction eq "out"} {
      # The output port keeps the net of its own name, so the tile pin moves
      # to a new net at the head of the chain and the last buffer drives the
      # port's net. Moving the port instead leaves a net named like the port
      # with the tile pin on it, which a netlist reader takes as a second
      # driver of the port.
      set source [odb::dbNet_create $block "${name}_source"]
      $iterm disconnect
      $iterm connect $source
      set tail [add_buffer_chain $name $long_net_buffer $corners $long_net_spacing $source {}]
      set driver [$block findInst [lindex [lsort -dictionary [chain_insts $name]] end]]
      set output [$driver findITerm Y]
      $output disconnect
      $output connect $net
      odb::dbNet_destroy $tail
      set chain_net_names [concat [list [$net getName] [$source getName]] [chain_nets $name]]
    } else {
      add_buffer_chain $name $long_net_buffer $corners $long_net_spacing $net [list $load]
      set chain_net_names [concat [list [$net getName]] [chain_nets $name]]
    }
    set_dont_touch [chain_insts $name]
    set_dont_touch $chain_net_names
    keep_nets_on_layers $long_net_layers $chain_net_names
  }
}

# The chains and spare groups are legalized with the first placement and
# then held in place
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^scan_(in|out)[0-9]+_buf_[0-9]+$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
  if {[string match spare_g* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -timing_driven -incremental

# Every input that switches gets a buffer at its pin
buffer_ports -inputs
keep_port_buffers
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
