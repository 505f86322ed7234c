# ============================================================================
# port_timing.tcl : port timing of a routed level at one corner
# ============================================================================
set flow_corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] .. .. flow $::env(LEVEL) setup.tcl]

# Delivered block views of the mode, in pairs of module and Liberty file, in
# place of the func views that the level's setup names
if {[info exists ::env(VIEW_BLOCK_LIBERTY)]} {
  foreach {block liberty} $::env(VIEW_BLOCK_LIBERTY) {
    set index [lsearch -glob -index 0 $macro_views */$block.lef]
    if {$index < 0 || ![file exists $liberty]} {
      error "no $block view among the macros of $level, or no file $liberty"
    }
    lset macro_views $index 1 [dict create $::env(VIEW_CORNER) $liberty]
  }
}

# ----------------------------------------------------------------------------
# Netlist, constraints and parasitics
# ----------------------------------------------------------------------------
# Same reading as the timing view, so that the reference pin of the port
# delays is chosen alike.
read_libraries
read_physical
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

set ::clock_tree_built 1
read_constraints 1

# The timing view releases the case analysis of these ports to keep their
# arcs, so the level is timed alike.
foreach name $::env(HANDOFF_FREE_PORTS) {
  unset_case_analysis [get_ports $name]
}
set_propagated_clock [all_clocks]
set_parasitic_estimates
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set record [open $::env(HANDOFF_TIMING) w]
puts $record "level\t$level"
puts $record "corner\t$::env(VIEW_CORNER)"

# Mode of the constraints read above
set mode func
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
}
puts $record "mode\t$mode"

proc ps {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

set clock_ports {}
foreach clock [all_clocks] {
  set source [get_full_name [lindex [$clock sources] 0]]
  lappend clock_ports $source
  puts $record "clock\t[get_name $clock]\t$source\t[get_property $clock period]"
}

foreach port [all_inputs] {
  set name [get_full_name $port]
  set clock [expr {$name in $clock_ports}]
  puts $record [join [list port $name input $clock \
    [get_property $port slew_max_rise] [get_property $port slew_max_fall]] "\t"]
}
foreach port [all_outputs] {
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  puts $record [join [list port [get_full_name $port] output 0 $load] "\t"]
}

# A bound set with -ignore_clock_latency leaves the capture latency out of
# the end, so it is read at the clock pin of the end's register instead.
proc capture_latency {end side} {
  if {![$end is_path_delay] || [$end target_clk] eq "NULL"} {
    return [ps [$end target_clk_delay]]
  }
  set instance [get_cells -of_objects [get_property $end endpoint]]
  foreach pin [get_pins -of_objects $instance] {
    if {[sta::is_clock $pin]} {
      set early_late [expr {$side eq "max" ? "min" : "max"}]
      return [format %.4f [get_property $pin arrival_${early_late}_rise]]
    }
  }
  return [ps [$end target_clk_delay]]
}

# One row a path end: the port's own arrival and the end's clock, check and
# reconvergence terms, in ps.
proc write_ends {kind port transition side ends} {
  global record
  foreach end $ends {
    set start [get_property [lindex [get_property $end points] 0] arrival]
    set launch [$end source_clk]
    set capture [$end target_clk]
    set launch_name [expr {$launch eq "NULL" ? "-" : [get_name $launch]}]
    set launch_edge [expr {$launch eq "NULL" ? 0.0 : [ps [$launch time rise]]}]
    set capture_name [expr {$capture eq "NULL" ? "-" : [get_name $capture]}]
    set role [expr {[$end is_output_delay] ? "output" : [$end is_path_delay] ? "path_delay" : [$end check_role]}]
    puts $record [join [list path $kind $port $transition $side \
      $launch_name $launch_edge $capture_name $role [get_full_name [get_property $end endpoint]] \
      [format %.4f $start] [ps [$end data_arrival_time]] [capture_latency $end $side] \
      [ps [$end margin]] [ps [$end crpr]] [format %.4f [get_property $end slack]]] "\t"]
  }
}

# Several ends a port, because the worst slack need not hold the largest
# check value where the reconvergence credit differs between ends.
set path_count 5
if {[info exists ::env(HANDOFF_PATH_COUNT)]} {
  set path_count $::env(HANDOFF_PATH_COUNT)
}

# A bound set with -ignore_clock_latency leaves each end's capture latency
# out of its slack, while the check value that a timing view holds is
# arrival - capture + margin. Ends of such a bound are therefore ranked by
# slack and check value apart: where a port has one, all its ends are found
# and the path_count largest check values are kept beside the worst slacks.
# Ranked by slack alone, the shift mode's rst_n in the cluster kept five top
# registers and missed a tile's rst_n pin, whose clock pin is reached about
# 175 ps sooner and whose check value was the largest.
set all_ends 1000000
if {[info exists ::env(HANDOFF_ALL_ENDS)]} {
  set all_ends $::env(HANDOFF_ALL_ENDS)
}

# check_value: end, side
proc check_value {end side} {
  set data [sta::time_sta_ui [$end data_arrival_time]]
  set capture [capture_latency $end $side]
  set margin [sta::time_sta_ui [$end margin]]
  if {$side eq "max"} {
    return [expr {$data - $capture + $margin}]
  }
  return [expr {$capture - $data + $margin}]
}

# ends_by_check: ends that are already kept, every end, side
# The path_count ends of the largest check value of each capture clock that
# are not kept yet
proc ends_by_check {kept ends side} {
  global path_count
  set names {}
  foreach end $kept {
    lappend names [get_full_name [get_property $end endpoint]]
  }
  # The view holds one arc for each capture clock, so the ends are ranked
  # within each clock.
  set ranked [dict create]
  foreach end $ends {
    if {[get_full_name [get_property $end endpoint]] ni $names} {
      set capture [$end target_clk]
      set clock [expr {$capture eq "NULL" ? "-" : [get_name $capture]}]
      dict lappend ranked $clock [list [check_value $end $side] $end]
    }
  }
  set chosen {}
  dict for {clock pairs} $ranked {
    foreach pair [lrange [lsort -real -decreasing -index 0 $pairs] 0 [expr {$path_count - 1}]] {
      lappend chosen [lindex $pair 1]
    }
  }
  return $chosen
}

proc port_paths {kind ports direction} {
  global path_count clock_ports all_ends
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach transition {rise fall} {
      foreach side {max min} {
        if {$direction eq "from"} {
          set ends [find_timing_paths -${transition}_from $port -path_delay $side \
            -group_path_count $path_count -endpoint_path_count 1]
          set bounded 0
          foreach end $ends {
            if {[$end is_path_delay]} {
              set bounded 1
            }
          }
          if {$bounded} {
            set every [find_timing_paths -${transition}_from $port -path_delay $side \
              -group_path_count $all_ends -endpoint_path_count 1]
            if {[llength $every] >= $all_ends} {
              error "$name has $all_ends ends or more: raise HANDOFF_ALL_ENDS"
            }
            set ends [concat $ends [ends_by_check $ends $every $side]]
          }
        } else {
          set ends [find_timing_paths -${transition}_to $port -path_delay $side \
            -group_path_count $path_count -endpoint_path_count $path_count]
        }
        write_ends $kind $name $transition $side $ends
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------
port_paths input [all_inputs] from
port_paths output [all_outputs] to

# The timing view's clock-to-output arcs carry no derate, because the level
# above applies its own, so the outputs are timed once more without them.
unset_timing_derate
port_paths output_underated [all_outputs] to

# The reader takes a record without this line as cut short
puts $record "end"
close $record
puts "PORT_TIMING $level $::env(VIEW_CORNER) $mode written to $::env(HANDOFF_TIMING)"
