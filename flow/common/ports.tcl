# ============================================================================
# ports.tcl : input port hold as sign-off and the timing view see it
# ============================================================================

# The SDC refers every port budget to the register nearest the mean clock
# arrival. In a session with several corners that register is the one nearest
# the mean at all of them, while sign-off and the timing views, one corner a
# session, take the one nearest the mean at each corner. The two can differ by
# 15 ps at FF, and a port path repaired against the first misses hold against
# the second. The views also carry no driving cell and no clock reconvergence
# credit. The procedures below judge each input's hold at every corner as the
# views do and put delay cells before the registers that miss.

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------
# Early rising arrival of a clock at a pin, at one corner
proc early_clock_arrival {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_full_name $pin]]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return $early
  }
  error "no rising $clock arrival at [get_full_name $pin]"
}

# For each corner, the early arrival of the session's reference register, and
# that less the arrival at the register that a session of that corner alone
# would take
proc reference_offsets {clock} {
  set sinks [::clock_arrival::sinks $clock]
  set session_pin [lindex [at_mean_arrival $clock] end]
  set offsets {}
  dict for {corner pins} $sinks {
    set mean [::clock_arrival::mean $pins]
    set ranked {}
    dict for {pin time} $pins {
      lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
    }
    set corner_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    set session_arrival [early_clock_arrival $clock $session_pin $corner]
    set offset [expr {$session_arrival - [early_clock_arrival $clock $corner_pin $corner]}]
    dict set offsets $corner [list $session_arrival $offset]
    puts [format "Ports: %s at %s, session reference %s, corner reference %s, offset %.1f ps" \
      $clock $corner [get_full_name $session_pin] [get_full_name $corner_pin] $offset]
  }
  return $offsets
}

# ----------------------------------------------------------------------------
# Input hold as the views see it
# ----------------------------------------------------------------------------
# {endpoint pin {corner margin}} for every input path whose hold margin at
# some corner falls below the target. The margin is the slack less the
# reconvergence credit, the delay of the port's driving cell and the offset
# of the reference register. min_delay is the SDC's minimum input delay.
proc input_hold_shortfalls {ports clock min_delay target} {
  set offsets [reference_offsets $clock]
  set found {}
  foreach port $ports {
    dict for {corner reference} $offsets {
      lassign $reference session_arrival offset
      set ends [find_timing_paths -from $port -path_delay min -corner $corner \
        -group_path_count 200 -endpoint_path_count 1 -slack_max [expr {$target + $offset + 100}]]
      foreach end $ends {
        if {[$end source_clk] eq "NULL" || [get_name [$end source_clk]] ne $clock} {
          continue
        }
        set port_arrival [get_property [lindex [get_property $end points] 0] arrival]
        set driver [expr {$port_arrival - $session_arrival - $min_delay}]
        set margin [expr {[get_property $end slack] - abs([sta::time_sta_ui [$end crpr]]) - $driver - $offset}]
        if {$margin < $target} {
          set pin [get_full_name [get_property $end endpoint]]
          if {![dict exists $found $pin $corner] || $margin < [dict get $found $pin $corner]} {
            dict set found $pin $corner $margin
          }
        }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
# Cells before each short endpoint: enough for the largest shortfall at the
# corner where the cell is fastest, and none where setup could not take them.
proc pad_input_hold {ports clock min_delay target cell cell_delays setup_floor} {
  set shortfalls [input_hold_shortfalls $ports $clock $min_delay $target]
  set inserted {}
  set refused {}
  dict for {pin corners} $shortfalls {
    set count 0
    dict for {corner margin} $corners {
      set count [expr {max($count, int(ceil(($target - $margin) / [dict get $cell_delays $corner])))}]
    }
    set setup [get_property [get_pins $pin] slack_max]
    set cost [expr {$count * [dict get $cell_delays ss]}]
    if {$setup - $cost < $setup_floor} {
      lappend refused [format "%s (needs %d cells, setup %.1f ps)" $pin $count $setup]
      continue
    }
    set load $pin
    for {set index 0} {$index < $count} {incr index} {
      set name [string map {/ _ . _ [ _ ] _ $ _} $pin]
      set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $load] \
        -buffer_name port_hold_${name}_$index -net_name port_hold_${name}_$index]
      lappend inserted [get_full_name $inst]
      set load [get_full_name [get_pins -of_objects $inst -filter "direction == input"]]
    }
    puts [format "Ports: %s at %.1f ps, %d cells" $pin [tcl::mathfunc::min {*}[dict values $corners]] $count]
  }
  if {[llength $inserted] > 0} {
    set_dont_touch [get_cells $inserted]
  }
  foreach line $refused {
    puts "Ports: no room in setup for $line"
  }
  puts "Ports: [dict size $shortfalls] input hold ends below $target ps, [llength $inserted] cells inserted, [llength $refused] refused"
  return [llength $inserted]
}

# ----------------------------------------------------------------------------
# Routing the padded ends
# ----------------------------------------------------------------------------
# Only the new cells move. Every other cell is locked around the legalization,
# and the nets that the cells split lose their wires and are routed again.
proc route_port_padding {route_options} {
  set block [ord::get_db_block]
  set held {}
  set new {}
  foreach inst [$block getInsts] {
    if {[string match port_hold_* [$inst getName]]} {
      lappend new $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $new {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_options
}
