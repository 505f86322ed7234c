# ============================================================================
# spares.tcl : spare cell groups in the top band
# ============================================================================
# Sourced by the placement after the first global placement, when a level
# sets spare_pitch. Each group stands at a point of a grid over the band's
# standard-cell area, clear of the store macros, and holds the cells of
# spare_cells. The gates' inputs and the flop's data input are tied low by
# the group's tie cell, and the gates' outputs stay open. The flops are
# plain scan flops of the tree and the chains.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Grid points
# ----------------------------------------------------------------------------
lassign [band_limits] band_ly band_uy
set die [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]

set keep_out {}
foreach inst [macros_of_master $store_macro] {
  set box [$inst getBBox]
  lappend keep_out [list \
    [expr {double([$box xMin]) / $dbu - $spare_clearance}] [expr {double([$box yMin]) / $dbu - $spare_clearance}] \
    [expr {double([$box xMax]) / $dbu + $spare_clearance}] [expr {double([$box yMax]) / $dbu + $spare_clearance}]]
}

# The grid is centred on the band. A point whose group would reach a
# keep-out moves to the nearest clear place within half a pitch, first along
# its row and then along its column, so the channels between the macros and
# the strips above and below them get groups too. A point that finds no
# place, or lands within half a pitch of a group already set, is dropped.
set row_count    [expr {int(($band_uy - $band_ly - 2 * $spare_edge) / $spare_pitch) + 1}]
set column_count [expr {int(($die_ux - $die_lx - 2 * $spare_edge) / $spare_pitch) + 1}]
set first_y [expr {($band_ly + $band_uy - ($row_count - 1) * $spare_pitch) / 2}]
set first_x [expr {($die_lx + $die_ux - ($column_count - 1) * $spare_pitch) / 2}]
set half_width  [expr {$spare_group_width / 4 + 0.5}]
set half_height 1.0

proc spare_place_clear {x y} {
  global keep_out half_width half_height band_ly band_uy
  if {$y - $half_height < $band_ly || $y + $half_height > $band_uy} {
    return 0
  }
  foreach box $keep_out {
    lassign $box lx ly ux uy
    if {$x + $half_width > $lx && $x - $half_width < $ux && $y + $half_height > $ly && $y - $half_height < $uy} {
      return 0
    }
  }
  return 1
}

set points {}
set moved 0
for {set row 0} {$row < $row_count} {incr row} {
  set grid_y [expr {$first_y + $row * $spare_pitch}]
  for {set column 0} {$column < $column_count} {incr column} {
    set grid_x [expr {$first_x + $column * $spare_pitch}]
    set place {}
    for {set step 0} {$step <= $spare_pitch / 2 && $place eq ""} {set step [expr {$step + 0.5}]} {
      foreach candidate [list [list [expr {$grid_x - $step}] $grid_y] [list [expr {$grid_x + $step}] $grid_y] \
                              [list $grid_x [expr {$grid_y - $step}]] [list $grid_x [expr {$grid_y + $step}]]] {
        if {[spare_place_clear {*}$candidate]} {
          set place $candidate
          break
        }
      }
    }
    if {$place eq ""} {
      continue
    }
    lassign $place x y
    set crowded 0
    foreach point $points {
      if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) < $spare_pitch / 2} {
        set crowded 1
      }
    }
    if {$crowded} {
      continue
    }
    if {$x != $grid_x || $y != $grid_y} {
      incr moved
    }
    lappend points $place
  }
}
puts [format "Spares: %d groups on a %.1f um grid of %d rows and %d columns, %d moved off the macros" \
  [llength $points] $spare_pitch $row_count $column_count $moved]

# ----------------------------------------------------------------------------
# Ring clock groups
# ----------------------------------------------------------------------------
# The groups nearest the ring node clock their flop from ring_clk, so a fix
# in the ring's domain finds a flop of that clock close by.
set node_x 0.0
set node_y 0.0
set node_count 0
foreach inst [$block getInsts] {
  if {[string match u_ring.u_node.* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set node_x [expr {$node_x + double($x) / $dbu}]
    set node_y [expr {$node_y + double($y) / $dbu}]
    incr node_count
  }
}
if {$node_count == 0} {
  error "no ring node registers found"
}
set node_x [expr {$node_x / $node_count}]
set node_y [expr {$node_y / $node_count}]
set by_distance {}
set index 0
foreach point $points {
  lassign $point x y
  lappend by_distance [list $index [expr {hypot($x - $node_x, $y - $node_y)}]]
  incr index
}
set ring_groups {}
foreach entry [lrange [lsort -real -index 1 $by_distance] 0 [expr {$spare_ring_groups - 1}]] {
  lappend ring_groups [lindex $entry 0]
}
puts [format "Spares: ring node at (%.1f, %.1f), groups %s on ring_clk" $node_x $node_y [lsort -integer $ring_groups]]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set core_clock [[$block findBTerm clk] getNet]
set ring_clock [[$block findBTerm ring_clk] getNet]
set enable [scan_enable_net]

set spare_gates {}
set spare_ties {}
set spare_tie_nets {}
set index 0
foreach point $points {
  lassign $point x y
  set group [format "spare_g%03d" $index]

  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] ${group}_tie]
  set low [odb::dbNet_create $block ${group}_low]
  [$tie findITerm L] connect $low
  lappend spare_ties ${group}_tie
  lappend spare_tie_nets ${group}_low

  # Two rows of cells, west to east from the grid point's west end
  set row_x [list [expr {$x - $spare_group_width / 4}] [expr {$x - $spare_group_width / 4}]]
  set cells [list [list $spare_tie_cell tie]]
  set slot 0
  foreach entry $spare_cells {
    lassign $entry master_name kind
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the libraries"
    }
    set inst [odb::dbInst_create $block $master ${group}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK {
          $iterm connect [expr {$index in $ring_groups ? $ring_clock : $core_clock}]
        }
        SE {
          $iterm connect $enable
        }
        SI {
          # stitched with the chains
        }
        default {
          $iterm connect $low
        }
      }
    }
    if {![string match SDF* $master_name]} {
      lappend spare_gates [$inst getName]
    }

    set row [expr {$slot % 2}]
    set cell_x [lindex $row_x $row]
    set cell_y [expr {$y + ($row == 0 ? -0.27 : 0.0)}]
    $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
    $inst setPlacementStatus PLACED
    lset row_x $row [expr {$cell_x + double([$master getWidth]) / $dbu}]
    incr slot
  }
  $tie setLocation [expr {round(($x - $spare_group_width / 4 - 0.2) * $dbu)}] [expr {round($y * $dbu)}]
  $tie setPlacementStatus PLACED
  incr index
}

# Spare gates, ties and their nets stay out of repair and resizing. The
# flops stay free, because a flop under dont_touch stops the tree builder.
set_dont_touch [concat $spare_gates $spare_ties]
set_dont_touch $spare_tie_nets
puts [format "Spares: %d groups, %d cells" [llength $points] \
  [expr {[llength $points] * ([llength $spare_cells] + 1)}]]
