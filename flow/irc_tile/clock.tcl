# ============================================================================
# clock.tcl : tile clock tree and timing repair
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

restore_stage 3_place

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set macro_clocks [disconnect_macro_clocks $bank_macro]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -max_skew $clock_max_skew

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Each macro clock pin gets a buffer of its own at the pin, hung on the
# register tree one or two levels above the leaf nearest to the pin. The pin
# loads the buffer with about 25 fF, so the level and the buffer are chosen
# per macro from the timing, to clock the macro close to macro_clock_lead
# before the mean of the registers that drive its inputs.
set block [ord::get_db_block]
set leaves [leaf_clock_buffers [[$block findBTerm clk] getNet]]
set first_master [lindex $macro_clock_choices 0 1]
set macro_buffers {}
foreach pin $macro_clocks {
  set iterm [lindex $pin 0]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set level_one [[$nearest findITerm A] getNet]
  set level_two [driver_input_net $level_one]

  set macro [[$iterm getInst] getName]
  set name "${macro}_clkbuf"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $first_master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $level_one
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $macro $buffer [list 1 $level_one 2 $level_two]]
}
global_connect
estimate_parasitics -placement

# Mean clock arrival at the registers that start the paths into each macro
set register_mean [dict create]
foreach entry $macro_buffers {
  set macro [lindex $entry 0]
  set arrivals {}
  foreach start [get_fanin -to [get_pins "$macro/addr_in* $macro/wd_in* $macro/we_in $macro/ce_in"] \
      -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $start]/CLK]
    if {[llength $clock_pin] == 1} {
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  dict set register_mean $macro [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Each choice is timed for all macros at once, and each macro keeps its best
proc set_macro_clock_choice {entry level master} {
  lassign $entry macro buffer taps
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [dict get $taps $level]
  $buffer swapMaster [[ord::get_db] findMaster $master]
}

set best [dict create]
foreach choice $macro_clock_choices {
  lassign $choice level master
  foreach entry $macro_buffers {
    set_macro_clock_choice $entry $level $master
  }
  estimate_parasitics -placement
  foreach entry $macro_buffers {
    set macro [lindex $entry 0]
    set lead [expr {[dict get $register_mean $macro] - [get_property [get_pins $macro/clk] arrival_max_rise]}]
    set miss [expr {abs($lead - $macro_clock_lead)}]
    if {![dict exists $best $macro] || $miss < [lindex [dict get $best $macro] 0]} {
      dict set best $macro [list $miss $level $master $lead]
    }
  }
}
foreach entry $macro_buffers {
  lassign [dict get $best [lindex $entry 0]] miss level master lead
  set_macro_clock_choice $entry $level $master
  set_dont_touch [get_cells [[lindex $entry 1] getName]]
  puts [format "Clock: %s level %d %s, %.1f ps before its registers" [lindex $entry 0] $level $master $lead]
}
detailed_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
