# ============================================================================
# place.tcl : tile placement, scan stitching and placed timing
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

restore_stage 2_floorplan

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# Chains are stitched by location, so a quick placement comes first.
global_placement -density $place_density -skip_io

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain takes the registers of one clock gate in a serpentine before it
# moves to the next gate. A link between two gated branches carries the skew
# between them and needs hold cells, where one inside a branch does not.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set block [ord::get_db_block]
set die [$block getDieArea]
set gate_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [clock_root_of $inst] ne "clk"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend gate_flops [clock_gate_of $inst] [list $inst $x $y]
}

# Gates in order of the mean x of their registers, each in bands of about
# forty registers a side
set gate_order {}
dict for {gate flops} $gate_flops {
  set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / double([llength $flops])}]
  lappend gate_order [list $gate $mean_x]
}
set ordered {}
foreach entry [lsort -real -index 1 $gate_order] {
  set flops [dict get $gate_flops [lindex $entry 0]]
  set band_count [expr {max(1, int(sqrt([llength $flops] / 40.0)))}]
  set band_height [expr {double([$die dy]) / $band_count}]
  for {set band 0} {$band < $band_count} {incr band} {
    set members {}
    foreach flop $flops {
      if {min($band_count - 1, int(([lindex $flop 2] - [$die yMin]) / $band_height)) == $band} {
        lappend members $flop
      }
    }
    set members [lsort -integer -index 1 $members]
    if {$band % 2} {
      set members [lreverse $members]
    }
    lappend ordered {*}[lmap flop $members {lindex $flop 0}]
  }
}

# Equal lengths, in port order. Interleaved chains all run the length of
# the order and end at its east end, where the scan outputs can stand.
set per_chain [expr {int(ceil(double([llength $ordered]) / $scan_chains))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$scan_chain_order eq "interleaved"} {
    set members {}
    for {set index $chain} {$index < [llength $ordered]} {incr index $scan_chains} {
      lappend members [lindex $ordered $index]
    }
  } else {
    set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  }
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
  }
  connect_chain_output [scan_out_iterm_or_port "scan_out\[$chain\]"] $net
  puts "Scan: chain $chain, [llength $members] flops"
}
remove_dangling_ties
puts "Scan: [llength $ordered] flops in [dict size $gate_flops] clock branches"

# Strong scan output drivers. In the cluster the outputs of two tiles run
# about 350 um to the east edge under the 390 ps func budget, and the
# cluster's timing view has no clock reconvergence credit to spend there.
set scan_out_drivers {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $driver swapMaster [[ord::get_db] findMaster $scan_out_buffer]
      lappend scan_out_drivers [$driver getName]
    }
  }
}
if {[llength $scan_out_drivers] != $scan_chains} {
  error "found [llength $scan_out_drivers] scan output drivers for $scan_chains chains"
}
set_dont_touch [get_cells $scan_out_drivers]

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
# Every input drives a buffer first, so that repair never leaves a port
# driving logic directly. The scan enable is released from its case analysis
# for this, because the buffering skips held inputs.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs
set_case_analysis 0 [get_ports scan_en]
keep_port_buffers

global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement
repair_design_with_scan_enable
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
