# ============================================================================
# buffers.tcl : hand-placed buffer chains and clock arrival queries
# ============================================================================

# ----------------------------------------------------------------------------
# Blocked areas
# ----------------------------------------------------------------------------
# Boxes of the tiles and store macros in microns, widened by a clearance, so
# that hand-placed cells stay off them.
proc block_boxes {clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list \
      [expr {double([$box xMin]) / $dbu - $clearance}] [expr {double([$box yMin]) / $dbu - $clearance}] \
      [expr {double([$box xMax]) / $dbu + $clearance}] [expr {double([$box yMax]) / $dbu + $clearance}]]
  }
  return $boxes
}

proc point_in_box {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

# A point on a block moves to the nearest side of it that is free
proc clear_point {x y boxes} {
  foreach box $boxes {
    if {![point_in_box $x $y $box]} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set best {}
    set best_distance 1e9
    foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $candidate cx cy
      set blocked 0
      foreach other $boxes {
        if {[point_in_box $cx $cy $other]} {
          set blocked 1
        }
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {!$blocked && $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne {}} {
      return $best
    }
  }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Buffer chains
# ----------------------------------------------------------------------------
# Points at most spacing apart along a path of corner points, the first and
# the last corner included.
proc points_along {corners spacing} {
  set length 0.0
  set legs {}
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $leg]
    set length [expr {$length + $leg}]
  }
  set steps [expr {max(1, int(ceil($length / $spacing)))}]
  set points {}
  for {set step 0} {$step <= $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 size
      if {$along <= $size + 1e-6 || $leg eq [lindex $legs end]} {
        set share [expr {$size > 0 ? min(1.0, $along / $size) : 0.0}]
        lappend points [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        break
      }
      set along [expr {$along - $size}]
    }
  }
  return $points
}

proc add_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [micron_to_dbu $x] [micron_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Buffers along the path from input_net, each driving the next; the loads
# are then moved onto the last buffer's output, which is returned. A branch
# that starts at the driver of input_net leaves out the first point.
proc add_buffer_chain {name master_name corners spacing input_net loads {first_point 0}} {
  set boxes [block_boxes 2.0]
  set net $input_net
  set index 0
  foreach point [lrange [points_along $corners $spacing] $first_point end] {
    lassign [clear_point {*}$point $boxes] x y
    set inst [add_buffer ${name}_$index $master_name $x $y $net]
    set net [[$inst findITerm Y] getNet]
    incr index
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

# Instances and nets of a chain, for dont_touch and layer rules
proc chain_nets {name} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match "${name}_*_out" [$net getName]]} {
      lappend found [$net getName]
    }
  }
  return $found
}

proc chain_insts {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${name}_\[0-9\]+\$" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Mean of the early and late rising arrival of clk at a pin, at one corner
proc clock_arrival {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin_name]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no rising clk arrival at $pin_name"
}

# Mean and spread of the arrivals at the clock pins of the top's registers
proc register_arrivals {clock corner} {
  set times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_full_name $pin]]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $times] == 0} {
    error "no registers on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Mean arrival at a list of clock pins
proc pin_arrival_mean {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# ----------------------------------------------------------------------------
# Band and port geometry
# ----------------------------------------------------------------------------
# South and north edge of the band, from the tiles' boxes
proc band_limits {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set south 0
  set north 1e12
  set middle [expr {[[[ord::get_db_block] getDieArea] yMax] / 2}]
  foreach tile [macros_of_master irc_tile] {
    set box [$tile getBBox]
    if {[$box yMin] < $middle} {
      set south [expr {max($south, [$box yMax])}]
    } else {
      set north [expr {min($north, [$box yMin])}]
    }
  }
  return [list [expr {double($south) / $dbu}] [expr {double($north) / $dbu}]]
}

proc port_location {port} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
