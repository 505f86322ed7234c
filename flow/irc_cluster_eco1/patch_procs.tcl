# ============================================================================
# patch_procs.tcl : netlist patch commands on a routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Bookkeeping
# ----------------------------------------------------------------------------
set eco_new_insts      {}
set eco_new_registers  {}
set eco_removed_names  {}
set eco_held_insts     {}
set eco_touched        [dict create]
set eco_rerouted       [dict create]
set eco_clock_share    4
set eco_seed_fanout    16
set eco_split_ports    {}
set eco_port_buffers   [dict create]
set eco_port_buffer    BUFx2_ASAP7_75t_R

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the database has no instance $name"
  }
  return $inst
}

proc eco_find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------
proc eco_remove {name} {
  set inst [eco_find_inst $name]
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  lappend ::eco_removed_names "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

proc eco_disconnect {name pin} {
  set iterm [eco_find_iterm [eco_find_inst $name] $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
}

# The port keeps its net for the new driver. The old driver and the port
# net's other loads move to a net of their own.
proc eco_split_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $name"
  }
  set net [$bterm getNet]
  set inner [odb::dbNet_create $block "eco1_[string map {[ _ ] _} $name]_inner"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  eco_touch $net
  eco_touch $inner
  lappend ::eco_split_ports $name
}

# The patch removes a changed port's released buffer with the rest of its
# old cone, so the patched gate would drive the port directly. Each such port
# gets a new buffer between them.
proc buffer_split_ports {} {
  set block [ord::get_db_block]
  foreach name $::eco_split_ports {
    set net [[$block findBTerm $name] getNet]
    set driven [odb::dbNet_create $block "eco1_[string map {[ _ ] _} $name]_driven"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $driven
    }
    set buffer [eco_cell "eco1_[string map {[ _ ] _} $name]_buffer" $::eco_port_buffer]
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $net
    dict set ::eco_port_buffers [$driven getName] $buffer
    eco_touch $net
    eco_touch $driven
  }
}

proc eco_cell {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [eco_find_master $master] $name]
  lappend ::eco_new_insts $inst
  return $inst
}

proc eco_register {name master clock_reference} {
  set inst [eco_cell $name $master]
  lappend ::eco_new_registers [list $inst [eco_find_inst $clock_reference]]
}

# A net of the patched cone: a new one, a port's, or the net on a pin of the
# released database, which gets a net of its own if it had none.
proc eco_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    new {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $args 0]]
      }
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port [lindex $args 0]"
      }
      set net [$bterm getNet]
    }
    pin {
      set iterm [eco_find_iterm [eco_find_inst [lindex $args 0]] [lindex $args 1]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_[llength $::eco_new_insts]_[lindex $args 1]_net"]
        $iterm connect $net
      }
    }
    default {
      error "unknown net kind $kind"
    }
  }
  return $net
}

proc eco_connect {name pin kind args} {
  set iterm [eco_find_iterm [eco_find_inst $name] $pin]
  set net [eco_net $kind {*}$args]
  if {[$iterm getNet] ne "NULL"} {
    eco_touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc remove_empty_nets {} {
  set block [ord::get_db_block]
  set count 0
  dict for {name flag} $::eco_touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      dict unset ::eco_touched $name
      incr count
    }
  }
  puts "ECO: [llength $::eco_removed_names] cells and $count empty nets removed,\
    [llength $::eco_new_insts] cells added"
}

# ----------------------------------------------------------------------------
# Clock and scan of the new registers
# ----------------------------------------------------------------------------
proc clock_new_registers {share} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach entry $::eco_new_registers {
    lassign $entry inst reference
    set net [[eco_find_iterm $reference CLK] getNet]
    dict lappend groups [$net getName] $inst
  }
  set index 0
  dict for {net_name insts} $groups {
    set net [$block findNet $net_name]
    if {[llength $insts] >= $share} {
      set leaf ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set leaf [$iterm getInst]
        }
      }
      if {$leaf eq ""} {
        error "clock net $net_name has no driver"
      }
      set buffer [eco_cell eco1_clock_buffer_$index [[$leaf getMaster] getName]]
      set input_net ""
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
          set input_net [$iterm getNet]
        }
      }
      set clock_net [odb::dbNet_create $block eco1_clock_net_$index]
      $clock_net setSigType CLOCK
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $input_net
          eco_touch $input_net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $clock_net
        }
      }
      set net $clock_net
      puts "ECO: [llength $insts] new registers on eco1_clock_buffer_$index, a copy of leaf [$leaf getName]"
      incr index
    } else {
      puts "ECO: [llength $insts] new registers on leaf net $net_name"
    }
    foreach inst $insts {
      [eco_find_iterm $inst CLK] connect $net
    }
    eco_touch $net
  }
}

# Each group of new registers goes into the chain of its clock reference,
# just ahead of it, in name order, and takes that register's scan enable.
# Registers without a scan twin, the reset synchronizers, stay out of the chains.
proc stitch_new_registers {} {
  set groups [dict create]
  set anchors [dict create]
  foreach entry $::eco_new_registers {
    lassign $entry inst reference
    if {[$inst findITerm SI] eq "NULL"} {
      puts "ECO: [$inst getName] has no scan input and stays out of the chains"
      continue
    }
    dict lappend groups [$reference getName] $inst
    dict set anchors [$reference getName] $reference
  }
  dict for {anchor_name insts} $groups {
    set anchor [dict get $anchors $anchor_name]
    set anchor_si [eco_find_iterm $anchor SI]
    set chain_net [$anchor_si getNet]
    set enable_net [[eco_find_iterm $anchor SE] getNet]
    set ordered [lsort -dictionary [lmap inst $insts {$inst getName}]]
    $anchor_si disconnect
    eco_touch $chain_net
    foreach name $ordered {
      set inst [eco_find_inst $name]
      [eco_find_iterm $inst SI] connect $chain_net
      [eco_find_iterm $inst SE] connect $enable_net
      set chain_net [[eco_find_iterm $inst QN] getNet]
      if {$chain_net eq "NULL"} {
        set chain_net [odb::dbNet_create [ord::get_db_block] "${name}_scan_qn"]
        [eco_find_iterm $inst QN] connect $chain_net
      }
    }
    $anchor_si connect $chain_net
    eco_touch $chain_net
    eco_touch $enable_net
    puts "ECO: [llength $insts] new registers ahead of $anchor_name in its scan chain"
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Released cells are locked for the rest of the run, so that only new and
# repair cells move and none of the released ones is resized.
proc hold_released_cells {} {
  set new [dict create]
  foreach inst $::eco_new_insts {
    dict set new [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $new [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_held_insts $inst
    }
    lappend held [$inst getName]
  }
  set_dont_touch [get_cells $held]
  puts "ECO: [llength $::eco_held_insts] released cells locked"
}

proc release_released_cells {} {
  foreach inst $::eco_held_insts {
    $inst setPlacementStatus PLACED
  }
}

# Seeds: a new register starts at its clock reference, every other new cell
# at the mean of the placed pins it shares a small net with.
proc seed_new_cell_locations {} {
  set placed [dict create]
  foreach entry $::eco_new_registers {
    lassign $entry inst reference
    lassign [$reference getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  # A port's new buffer starts at the port, and the gate that drives it
  # beside it, so the port's path keeps its straight route and the wire to
  # it is the gate's own.
  set core [[ord::get_db_block] getCoreArea]
  foreach pass {port buffer} {
    foreach inst $::eco_new_insts {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        if {$pass eq "port" && [llength [$net getBTerms]] > 0} {
          set box [[lindex [$net getBTerms] 0] getBBox]
          set x [$box xMin]
          set y [$box yMin]
        } elseif {$pass eq "buffer" && [dict exists $::eco_port_buffers [$net getName]]} {
          lassign [[dict get $::eco_port_buffers [$net getName]] getLocation] x y
        } else {
          continue
        }
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
  set pending [lmap inst $::eco_new_insts {
    expr {[dict exists $placed [$inst getName]] ? [continue] : $inst}}]
  while {[llength $pending] > 0} {
    set left {}
    foreach inst $pending {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
            [llength [$net getITerms]] > $::eco_seed_fanout} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          set status [$other_inst getPlacementStatus]
          if {$status eq "NONE" || $status eq "UNPLACED"} {
            continue
          }
          lassign [$other_inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count == 0} {
        lappend left $inst
        continue
      }
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
    if {[llength $left] == [llength $pending]} {
      lassign [[lindex $::eco_new_registers 0 1] getLocation] x y
      foreach inst $left {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      break
    }
    set pending $left
  }
  set ::eco_seeds [dict create]
  foreach inst $::eco_new_insts {
    dict set ::eco_seeds [$inst getName] [$inst getLocation]
  }
}

proc report_new_cell_moves {} {
  set worst 0
  set total 0
  foreach inst $::eco_new_insts {
    lassign [dict get $::eco_seeds [$inst getName]] seed_x seed_y
    lassign [$inst getLocation] x y
    set move [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
    set worst [expr {max($worst, $move)}]
    set total [expr {$total + $move}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "ECO: new cells legalized, mean move %.2f um, largest %.2f um" \
    [expr {double($total) / max(1, [llength $::eco_new_insts]) / $dbu}] [expr {double($worst) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc collect_repair_cells {before} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend ::eco_new_insts $inst
      foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
      }
      incr count
    }
  }
  puts "ECO: $count repair cells"
}

# Nets whose pins changed or moved lose their wires and are routed again.
proc release_changed_wires {} {
  set block [ord::get_db_block]
  foreach inst $::eco_new_insts {
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
  }
  set count 0
  dict for {name flag} $::eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
      continue
    }
    dict set ::eco_rerouted $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "ECO: wires of $count nets released"
}

proc report_patch_summary {path} {
  set report [open $path w]
  puts $report [format "%-24s %d" cells_added [llength $::eco_new_insts]]
  puts $report [format "%-24s %d" cells_removed [llength $::eco_removed_names]]
  puts $report [format "%-24s %d" registers_added [llength $::eco_new_registers]]
  puts $report [format "%-24s %d" nets_rerouted [dict size $::eco_rerouted]]
  puts $report ""
  puts $report "Removed cells"
  foreach entry [lsort $::eco_removed_names] {
    puts $report "  $entry"
  }
  close $report
}
