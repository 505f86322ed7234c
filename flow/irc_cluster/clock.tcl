# ============================================================================
# clock.tcl : cluster clock trunk, register tree and timing repair
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

restore_stage 3_place
set_test_ports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------------
# The store macros come off first and are hung on the register tree later.
set macro_clocks [disconnect_macro_clocks $store_macro]

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set tile_pins  [dict create]
set gate_pins  {}
set top_sinks  {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "irc_tile"} {
    dict set tile_pins [index_after tile [$inst getName]] $iterm
  } elseif {[string match ICG* $master]} {
    lappend gate_pins $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend top_sinks $iterm
  }
}
if {[dict size $tile_pins] != 4} {
  error "expected 4 tile clock pins on clk, found [dict size $tile_pins]"
}
puts "Clock: 4 tile pins and [llength $top_sinks] top sinks on clk"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The trunk runs from the clock pin up the west margin to the band's middle
# height and east to the band centre. Each column of tiles then gets a branch
# along the band, whose last buffer drives the two tile pins of the column.
lassign [band_limits] band_ly band_uy
set band_mid [expr {($band_ly + $band_uy) / 2}]
set centre_x [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
lassign [port_location $clock_port] pin_x pin_y

set trunk_corners [list [list $pin_x 1.0] [list $pin_x $band_mid] [list $centre_x $band_mid]]
set centre_net [add_buffer_chain clk_trunk $trunk_buffer $trunk_corners $trunk_spacing $clock_net {}]

set branches [dict create west {0 2} east {1 3}]
dict for {side indices} $branches {
  set column_x 0.0
  foreach index $indices {
    set column_x [expr {$column_x + [lindex [iterm_location [dict get $tile_pins $index]] 0] / 2}]
  }
  set corners [list [list $centre_x $band_mid] [list $column_x $band_mid]]
  set column_net [add_buffer_chain clk_$side $trunk_buffer $corners $trunk_spacing $centre_net {} 1]
  foreach index $indices {
    set pin [dict get $tile_pins $index]
    $pin disconnect
    $pin connect $column_net
  }
}

# The top's registers hang from a tap at the band centre. Its delay line is
# set after the register tree is built. The clock gate takes the clock from
# the tap's first buffer, because the tree builder does not balance the
# gated tree against the rest and its own tree is about one buffer shorter.
set centre [list $centre_x $band_mid]
set tap_net [add_buffer_chain clk_top $trunk_buffer [list $centre $centre] $trunk_spacing $centre_net $top_sinks]
foreach pin $gate_pins {
  $pin disconnect
  $pin connect [[[$block findInst clk_top_0] findITerm Y] getNet]
}

# Trunk cells and wires stay as placed and on M6 and M7, at double spacing.
# A double width is not kept: the router writes such wires at the least width
# as taper, because the layers' width table has no entry for it.
set trunk_chains {clk_trunk clk_west clk_east}
set trunk_nets {}
set trunk_insts {}
foreach chain $trunk_chains {
  lappend trunk_nets {*}[chain_nets $chain]
  lappend trunk_insts {*}[chain_insts $chain]
}
lappend trunk_nets [$clock_net getName]
foreach net $trunk_nets {
  [$block findNet $net] setSigType CLOCK
}
set_dont_touch $trunk_insts
set_dont_touch $trunk_nets
keep_nets_on_layers $trunk_layers $trunk_nets
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
detailed_placement
puts "Clock: trunk of [llength $trunk_insts] buffers, [llength $trunk_nets] nets"

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# The tree builder works on the tap net, the clock gate's output and the ring
# clock alone, so it leaves the trunk as it is.
set tree_nets [list [$tap_net getName] [[[$block findBTerm ring_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
build_clock_tree $clock_max_skew -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_test_ports
set_propagated_clock [all_clocks]

# The store macros hang on the top's register tree below the tap, so the
# tap's delay line moves them with their registers.
hang_macro_clocks $macro_clocks $tap_net $macro_clock_lead $macro_clock_choices
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Delay line of the clock gates
# ----------------------------------------------------------------------------
# A level that names gate_delay_buffer gives each clock gate a delay line at
# its clock pin, until the mean arrival at the gate's registers meets that at
# the ungated top registers. The gate takes its clock one buffer ahead of the
# tap's tree, and its own tree, built alone, comes out shorter still: at the
# 1.25 GHz grade its registers clocked about 42 ps before the rest, while the
# sign-off holds registers on port paths within 40 ps of the mean.
if {[info exists gate_delay_buffer]} {
  set corner [lindex $flow_corners 0]
  foreach pin $gate_pins {
    set gate [$pin getInst]
    set gate_name [$gate getName]
    set gated {}
    foreach sink [get_fanout -from [get_pins $gate_name/GCLK] -endpoints_only -flat] {
      if {![get_property $sink is_port] && ![get_property [$sink instance] is_macro]
          && [string match */CLK [get_full_name $sink]]} {
        lappend gated [get_full_name $sink]
      }
    }
    if {[llength $gated] == 0} {
      error "no registers behind the clock gate $gate_name"
    }
    lassign [register_arrivals clk $corner] all_mean
    set gated_mean [pin_arrival_mean $gated $corner]
    set count [llength $gated]
    set free_count [expr {[lindex [register_arrivals clk $corner] 3] - $count}]
    set free_mean [expr {($all_mean * ($count + $free_count) - $gated_mean * $count) / $free_count}]
    set shortfall [expr {$free_mean - $gated_mean}]
    puts [format "Clock: %s drives %d registers at %.1f ps, the other top registers are at %.1f ps" \
      $gate_name $count $gated_mean $free_mean]
    lassign [iterm_location $pin] gate_x gate_y
    set start $gated_mean
    set gained 0.0
    set step 25.0
    set added 0
    while {$added < 8 && $shortfall - $gained > $step / 2} {
      insert_buffer -buffer_cell $gate_delay_buffer -load_pins [list $gate_name/CLK] \
        -location [list $gate_x $gate_y] -buffer_name clk_gate_delay -net_name clk_gate_delay_net
      incr added
      estimate_parasitics -placement
      set now [expr {[pin_arrival_mean $gated $corner] - $start}]
      set step [expr {$now - $gained}]
      set gained $now
    }
    puts [format "Clock: %d delay buffers at %s, its registers %.1f ps later" $added $gate_name $gained]
  }
  # The buffers and the nets on both sides stay as built: timing repair
  # takes a net into a buffer's data input for a signal and buffers it.
  foreach inst [$block getInsts] {
    if {[string match clk_gate_delay* [$inst getName]]} {
      set_dont_touch [list [$inst getName]]
      foreach side {A Y} {
        set net [[$inst findITerm $side] getNet]
        $net setSigType CLOCK
        set_dont_touch [list [$net getName]]
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Delay line of the top's tap
# ----------------------------------------------------------------------------
# Top registers that drive tile pins must clock within 40 ps of the tiles'
# port registers, which lie the tile's own insertion delay behind its clock
# pin. The tap is delayed until the mean arrival at the top's registers meets
# the mean arrival at the tile registers, both at the slow corner.
set corner [lindex $flow_corners 0]
set source [open [dict get $tile_liberty $corner]]
set liberty [read $source]
close $source
set insertion {}
foreach kind {min max} {
  if {![regexp "timing_type : ${kind}_clock_tree_path;.*?values\\(\"(\[^\"\]+)\"" $liberty -> values]} {
    error "the tile view has no ${kind}_clock_tree_path"
  }
  # Column of 20 ps input slew
  lappend insertion [lindex [split $values ,] 3]
}
set tile_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]

set pin_arrival 0.0
dict for {index pin} $tile_pins {
  set arrival [clock_arrival [[$pin getInst] getName]/clk $corner]
  puts [format "Clock: tile %d pin at %.1f ps" $index $arrival]
  set pin_arrival [expr {$pin_arrival + $arrival / 4}]
}
set target [expr {$pin_arrival + $tile_insertion}]
lassign [register_arrivals clk $corner] mean earliest latest count
puts [format "Clock: %d top registers at %.1f ps (%.1f to %.1f), tile registers at %.1f ps" \
  $count $mean $earliest $latest $target]

set tap_input clk_top_0/A
set shortfall [expr {$target - $mean}]
unset_dont_touch [list [$centre_net getName]]
# The gain of each buffer is read at the tap's input, or, where the level
# sets tap_delay_by_registers, at the registers: a buffer ahead of the tap
# sharpens the slew at its input, so the registers gain less than the input.
if {[info exists tap_delay_by_registers] && $tap_delay_by_registers} {
  set start $mean
} else {
  set start [clock_arrival $tap_input $corner]
}
set gained 0.0
set step 25.0
set added 0
while {$added < 16 && $shortfall - $gained > $step / 2} {
  insert_buffer -buffer_cell $delay_buffer -load_pins [list $tap_input] \
    -location $centre -buffer_name clk_delay -net_name clk_delay_net
  incr added
  estimate_parasitics -placement
  if {[info exists tap_delay_by_registers] && $tap_delay_by_registers} {
    set now [expr {[lindex [register_arrivals clk $corner] 0] - $start}]
  } else {
    set now [expr {[clock_arrival $tap_input $corner] - $start}]
  }
  set step [expr {$now - $gained}]
  set gained $now
}
set_dont_touch [list [$centre_net getName]]
foreach inst [$block getInsts] {
  if {[string match clk_delay* [$inst getName]] || [string match clk_top_* [$inst getName]]} {
    set_dont_touch [list [$inst getName]]
  }
}
detailed_placement
estimate_parasitics -placement
lassign [register_arrivals clk $corner] mean earliest latest count
puts [format "Clock: %d delay buffers, top registers at %.1f ps (%.1f to %.1f)" $added $mean $earliest $latest]
report_clock_skew
report_clock_latency -include_internal_latency

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
read_constraints
set_test_ports
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
