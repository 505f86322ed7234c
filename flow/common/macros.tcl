# ============================================================================
# macros.tcl : macro queries, placement and clock pins
# ============================================================================

proc macros_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Index that follows the first match of a word in a hierarchical name, as in
# u_bank3/..., gen_bank[3].u_bank/... or u_resid_1/...
proc index_after {word name} {
  if {[regexp "${word}\[^0-9/.\]*\\\[?(\[0-9\]+)" $name -> index]} {
    return $index
  }
  if {[regexp "${word}.*?\\\[(\[0-9\]+)\\\]" $name -> index]} {
    return $index
  }
  return ""
}

# The low macro of a bank holds buffer 0 (or the even rows). Names that say
# so decide; otherwise the first name in sorted order is the low one.
proc split_low_high {insts} {
  if {[llength $insts] != 2} {
    error "a bank needs two macros, found [llength $insts]: [lmap inst $insts {$inst getName}]"
  }
  set low_words {(^|[^a-z])(lo|low|even)([^a-z]|$)}
  lassign $insts first second
  if {[regexp -nocase $low_words [$second getName]] && ![regexp -nocase $low_words [$first getName]]} {
    return [list $second $first]
  }
  if {[regexp -nocase $low_words [$first getName]]} {
    return [list $first $second]
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

proc micron_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macro origins sit on the 48 nm pitch of M4 and M5, so that the macros' pins
# fall on routing tracks.
set macro_grid 0.048

proc place_macro_at {inst x y orientation} {
  global macro_grid
  set x [expr {floor($x / $macro_grid + 1e-6) * $macro_grid}]
  set y [expr {floor($y / $macro_grid + 1e-6) * $macro_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc add_soft_blockage {x0 y0 x1 y1} {
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked well
# before or after the registers. Their clock pins are taken off before the
# tree is built and joined to it afterwards, one level above the leaves.
proc macro_clock_pins {masters} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk CLK clock}} {
        if {[$iterm getNet] ne "NULL"} {
          lappend pins [list $iterm [$iterm getNet]]
        }
      }
    }
  }
  return $pins
}

proc disconnect_macro_clocks {masters} {
  set pins [macro_clock_pins $masters]
  foreach pin $pins {
    [lindex $pin 0] disconnect
  }
  puts "Clock: [llength $pins] macro clock pins taken off the tree"
  return $pins
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Clock buffers whose output reaches register clock pins directly
proc leaf_clock_buffers {root_net} {
  set leaves {}
  set queue [list $root_net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set driven [$output getNet]
            lappend queue $driven
            foreach sink [$driven getITerms] {
              if {[$sink isClocked] || [[$sink getMTerm] getName] eq "CLK"} {
                if {![is_clock_buffer [$sink getInst]]} {
                  lappend leaves $inst
                  break
                }
              }
            }
          }
        }
      }
    }
  }
  return [lsort -unique $leaves]
}

proc driver_input_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_clock_buffer [$iterm getInst]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return $net
}

# Each macro clock pin gets a buffer of its own at the pin, hung on the
# register tree one or two levels above the leaf nearest to the pin. The pin
# loads the buffer with about 25 fF, so the level and the buffer are chosen
# per macro from the timing, to clock the macro close to the given lead
# before the mean of the registers that drive its inputs. Every choice is
# timed for all macros at once, and each macro keeps its best. The clocks
# must be propagated when this runs.
proc set_macro_clock_choice {entry level master} {
  lassign $entry macro buffer taps
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [dict get $taps $level]
  $buffer swapMaster [[ord::get_db] findMaster $master]
}

proc hang_macro_clocks {pins root_net lead choices} {
  set block [ord::get_db_block]
  set leaves [leaf_clock_buffers $root_net]
  set first_master [lindex $choices 0 1]
  set macro_buffers {}
  foreach pin $pins {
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
    if {$nearest eq ""} {
      error "no leaf clock buffer below [$root_net getName]"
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
    if {[llength $arrivals] == 0} {
      error "no registers drive $macro"
    }
    dict set register_mean $macro [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }

  set best [dict create]
  foreach choice $choices {
    lassign $choice level master
    foreach entry $macro_buffers {
      set_macro_clock_choice $entry $level $master
    }
    estimate_parasitics -placement
    foreach entry $macro_buffers {
      set macro [lindex $entry 0]
      set macro_lead [expr {[dict get $register_mean $macro] - [get_property [get_pins $macro/clk] arrival_max_rise]}]
      set miss [expr {abs($macro_lead - $lead)}]
      if {![dict exists $best $macro] || $miss < [lindex [dict get $best $macro] 0]} {
        dict set best $macro [list $miss $level $master $macro_lead]
      }
    }
  }
  foreach entry $macro_buffers {
    lassign [dict get $best [lindex $entry 0]] miss level master macro_lead
    set_macro_clock_choice $entry $level $master
    set_dont_touch [get_cells [[lindex $entry 1] getName]]
    puts [format "Clock: %s level %d %s, %.1f ps before its registers" [lindex $entry 0] $level $master $macro_lead]
  }
}
