# ============================================================================
# trace_port.tcl : every setup end of one input port, ranked by check value
# ============================================================================
# Times a routed level at one corner in one mode in either of the two ways
# that the hand-off compares:
#   TRACE_SIDE=view   the database and parasitics that the timing view is
#                     written from (flow/common/abstract.tcl)
#   TRACE_SIDE=level  the delivered netlist and SPEF that the view check
#                     times (scripts/handoff/port_timing.tcl)
# and writes each end of TRACE_PORT with its data arrival, its capture clock
# pin's arrival and its setup margin. The check value of an end is
# arrival - capture + margin: the setup arc that the end asks of the port.
# The ends are ranked by it and by slack, and the worst of each is reported
# in full.
set flow_corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] .. .. flow $::env(LEVEL) setup.tcl]

if {[info exists ::env(VIEW_BLOCK_LIBERTY)]} {
  foreach {block liberty} $::env(VIEW_BLOCK_LIBERTY) {
    set index [lsearch -glob -index 0 $macro_views */$block.lef]
    if {$index < 0 || ![file exists $liberty]} {
      error "no $block view among the macros of $level, or no file $liberty"
    }
    lset macro_views $index 1 [dict create $::env(VIEW_CORNER) $liberty]
  }
}

read_libraries
if {$::env(TRACE_SIDE) eq "view"} {
  read_db $::env(TRACE_DATABASE)
} else {
  read_physical
  read_verilog $::env(TRACE_NETLIST)
  link_design $level
}
set ::clock_tree_built 1
read_constraints 1
foreach name $::env(TRACE_FREE_PORTS) {
  unset_case_analysis [get_ports $name]
}
set_propagated_clock [all_clocks]
set_parasitic_estimates
read_spef $::env(TRACE_SPEF)

proc ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

# Arrival at the clock pin of an end's cell, as the view check reads it for
# a bound set with -ignore_clock_latency
proc clock_pin_arrival {end} {
  set instance [get_cells -of_objects [get_property $end endpoint]]
  foreach pin [get_pins -of_objects $instance] {
    if {[sta::is_clock $pin]} {
      return [list [get_full_name $pin] [get_property $pin arrival_min_rise]]
    }
  }
  return [list - [sta::time_sta_ui [$end target_clk_delay]]]
}

set port [get_ports $::env(TRACE_PORT)]
set count $::env(TRACE_COUNT)
set out [open $::env(TRACE_OUTPUT) w]
puts $out "side\ttransition\tendpoint\tcell\tarrival_ps\tclock_pin\tcapture_ps\tmargin_ps\tcheck_ps\tslack_ps"
foreach transition {rise fall} {
  set rows {}
  set ends [find_timing_paths -${transition}_from $port -path_delay max \
    -group_path_count $count -endpoint_path_count 1]
  foreach end $ends {
    set pin [get_property $end endpoint]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    lassign [clock_pin_arrival $end] clock_pin capture
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set margin [sta::time_sta_ui [$end margin]]
    set check [expr {$arrival - $capture + $margin}]
    lappend rows [list $check [get_full_name $pin] $cell $arrival $clock_pin $capture $margin \
      [get_property $end slack] $end]
  }
  puts "TRACE $::env(TRACE_SIDE) $transition ends [llength $rows]"
  set rows [lsort -real -decreasing -index 0 $rows]
  foreach row $rows {
    lassign $row check pin cell arrival clock_pin capture margin slack
    puts $out [join [list $::env(TRACE_SIDE) $transition $pin $cell [format %.2f $arrival] $clock_pin \
      [format %.2f $capture] [format %.2f $margin] [format %.2f $check] [format %.2f $slack]] "\t"]
  }
  set top [lindex $rows 0]
  puts "TRACE $::env(TRACE_SIDE) $transition worst check [format %.2f [lindex $top 0]] at [lindex $top 1] ([lindex $top 2]) capture [format %.2f [lindex $top 5]] from [lindex $top 4]"
  report_checks -${transition}_from $port -to [get_pins [lindex $top 1]] -path_delay max \
    -fields {slew cap input_pins nets fanout} -digits 2
  report_checks -${transition}_from $port -path_delay max -fields {slew cap input_pins nets fanout} -digits 2
}
close $out
