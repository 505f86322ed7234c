# ============================================================================
# edit.tcl : spare connections of the fix on the routed base
# ============================================================================
set flow_corners ss
source [file join [file dirname [info script]] .. irc_cluster setup.tcl]

read_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Edits of the mapping
# ----------------------------------------------------------------------------
# A spare input leaves its group's tie net for its new net, a spare output
# gets a new net, and a moved load leaves exactly the net that the mapping
# names. Anything else stops the run. The base keeps its spares and their
# tie nets under dont_touch, which a used spare leaves.
proc eco_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_iterm {cell pin} {
  global block
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "no cell $cell in the base"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $cell"
  }
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
  return $iterm
}

proc eco_connect {cell pin name} {
  set iterm [eco_iterm $cell $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || ![string match spare_g*_low [$old getName]]} {
    error "$cell/$pin is not a free spare input"
  }
  $iterm disconnect
  $iterm connect [eco_net $name]
}

proc eco_output {cell pin name} {
  global block
  set iterm [eco_iterm $cell $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "$cell/$pin is already driving [[$iterm getNet] getName]"
  }
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists in the base"
  }
  $iterm connect [eco_net $name]
}

proc eco_move {cell pin old_name new_name} {
  set iterm [eco_iterm $cell $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $old_name} {
    error "$cell/$pin is not on $old_name"
  }
  $iterm disconnect
  $iterm connect [eco_net $new_name]
}

source $::env(ECO_MAP)
source $::env(ECO_NETS)

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
set removed 0
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is missing"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "Fix: [llength $eco_touched_nets] nets changed, wires of $removed taken off"

write_def [file join $result_dir edited.def]
