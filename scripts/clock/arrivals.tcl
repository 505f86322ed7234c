# ============================================================================
# arrivals.tcl : clock arrivals at a cluster level's registers
# ============================================================================
# Reads a cluster database with the level's flow constraints, propagated
# clocks and either the given SS parasitics or the placement estimate, and
# reports at SS the mean and spread of clk at the top's registers, at the
# tile clock pins, at each clock gate and delay buffer, and at the registers
# on port paths: those that a non-clock input other than scan_en and
# test_mode reaches, and those that reach an output. Each port register's
# arrival is listed in ARRIVAL_REPORT.
set flow_corners {ss ff}
source [file join [file dirname [info script]] .. .. flow irc_cluster setup.tcl]
read_libraries
read_db $::env(ARRIVAL_DATABASE)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitic_estimates
if {[info exists ::env(ARRIVAL_SPEF)] && $::env(ARRIVAL_SPEF) ne ""} {
  read_spef -corner ss $::env(ARRIVAL_SPEF)
  puts "ARRIVALS parasitics $::env(ARRIVAL_SPEF)"
} else {
  estimate_parasitics -placement
  puts "ARRIVALS parasitics placement estimate"
}
set block [ord::get_db_block]

lassign [register_arrivals clk ss] mean earliest latest count
puts [format "ARRIVALS top registers %d mean %.1f ps, %.1f to %.1f ps" $count $mean $earliest $latest]
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  puts [format "ARRIVALS tile pin %s/clk %.1f ps" $tile [clock_arrival $tile/clk ss]]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    puts [format "ARRIVALS clock gate %s CLK %.1f ps GCLK %.1f ps" $name \
      [clock_arrival $name/CLK ss] [clock_arrival $name/GCLK ss]]
  } elseif {[string match clk_*delay* $name]} {
    puts [format "ARRIVALS delay buffer %s %s input %.1f ps" $name [[$inst getMaster] getName] \
      [clock_arrival $name/A ss]]
  }
}

set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|ring_clk|scan_en|test_mode)$} [get_name $port]]} {
    lappend inputs $port
  }
}
set registers [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [$pin instance]
  if {[get_property $inst is_macro]} {
    continue
  }
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {$clock_pin ne ""} {
    dict set registers [get_full_name $clock_pin] 1
  }
}
set report [open $::env(ARRIVAL_REPORT) w]
set worst 0.0
set worst_pin ""
set on_clk 0
dict for {pin unused} $registers {
  if {[catch {clock_arrival $pin ss} arrival]} {
    continue
  }
  incr on_clk
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  puts $report [format "%.1f %s %s" $arrival $pin $net]
  if {abs($arrival - $mean) > abs($worst)} {
    set worst [expr {$arrival - $mean}]
    set worst_pin $pin
  }
}
close $report
puts [format "ARRIVALS port registers on clk %d, farthest from the mean %s at %+.1f ps" $on_clk $worst_pin $worst]
