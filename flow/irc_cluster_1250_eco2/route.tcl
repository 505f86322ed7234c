# ============================================================================
# route.tcl : changed nets routed on M2 to M4, all else held
# ============================================================================
# A session of its own, from the edited DEF. Every other net becomes a
# special net with its wires as fixed shapes, so the router can neither move
# it nor route it again, and the changed nets are routed on the fix's layers.
set flow_corners ss
source [file join [file dirname [info script]] .. irc_cluster setup.tcl]
source $::env(ECO_NETS)

read_physical
read_def [file join $result_dir edited.def]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
set changed [dict create]
foreach name $eco_touched_nets {
  dict set changed $name 1
}
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Fix: $held nets held with $shapes shapes"

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------
# M1 carries the cells' pins and rails, so the fix's wires run on M2 to M4
# and V1 to V3 reach the pins.
set eco_layers M2-M4
set_routing_layers -signal $eco_layers
global_route -allow_congestion
detailed_route -bottom_routing_layer [lindex [split $eco_layers -] 0] \
  -top_routing_layer [lindex [split $eco_layers -] 1] -skip_antennas \
  -output_drc [file join $report_dir eco2_route_drc.rpt] -verbose 1
write_def [file join $result_dir routed_changes.def]
