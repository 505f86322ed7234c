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

# Each macro gets a buffer of its own beside its nearest leaf buffer, fed
# from the net two levels above the leaves. The macros stand apart from the
# logic, and the wire to them makes up the missing level, which puts them
# near the early end of the registers' window.
proc driver_input_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_clock_buffer [$iterm getInst]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return $net
}

proc reconnect_macro_clocks {pins buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set joined 0
  foreach pin $pins {
    lassign $pin iterm root_net
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach buffer [leaf_clock_buffers $root_net] {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      $iterm connect $root_net
      continue
    }
    set feed [driver_input_net [[$best findITerm A] getNet]]

    set name "[[$iterm getInst] getName]_clkbuf"
    set driver [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$driver findITerm A] connect $feed
    [$driver findITerm Y] connect $net
    $iterm connect $net
    lassign [$best getLocation] bx by
    $driver setLocation $bx $by
    $driver setPlacementStatus PLACED
    incr joined
  }
  global_connect
  puts "Clock: $joined of [llength $pins] macro clock pins driven from two levels above the leaves"
}
