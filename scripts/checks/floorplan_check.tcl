# ============================================================================
# floorplan_check.tcl : placed layout against floorplan and scan targets
# ============================================================================
# openroad -exit -no_init scripts/checks/floorplan_check.tcl, with CHECK_DEF,
# PLATFORM_DIR and, for the cluster, CHECK_LEFS (the tile abstract) set.

# ============================================================================
# Targets
# ============================================================================
set tile_utilization_limit  63.0
set tile_macro_orientations {R0 MY}
set store_orientations      {R0 MY}
set tile_orientation_by_row {0 R0 1 R0 2 MX 3 MX}
set tile_pin_layer          M5
set top_layer_by_level      {irc_tile M6 irc_cluster M7}
set tile_channel_limit      12.0
set cluster_aspect_range    {1.25 1.35}
set corner_span_limit       50.0
set tile_chain_count        8
set top_chain_count         4
set tile_chain_links        32

# Shift-mode hold fixing puts long buffer runs on SI nets, so a link between
# two chain elements may pass many repeaters.
set repeater_limit          1024

# ============================================================================
# Reporting
# ============================================================================
set failures 0
set check_name floorplan

proc item {name verdict figure limit {detail ""}} {
  global failures
  if {$verdict ne "pass" && $verdict ne "info"} {
    set verdict FAIL
    incr failures
  }
  puts [format "  %-28s %-5s %12s %12s  %s" $name $verdict $figure $limit $detail]
}

proc finish {} {
  global failures check_name
  set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
  puts "CHECK $check_name $verdict $failures 0"
  exit [expr {$failures == 0 ? 0 : 1}]
}

proc cannot_run {message} {
  global check_name
  puts "error: $message"
  puts "CHECK $check_name FAIL cannot-run 0"
  exit 1
}

# The script sources itself once more under catch, so that an error in any
# check still ends in a failing result line.
if {![info exists checks_sourced]} {
  set checks_sourced 1
  if {[catch {source [info script]} message]} {
    cannot_run $message
  }
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================
proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
  return $::env($name)
}

set def_file     [required_env CHECK_DEF]
set platform_dir [required_env PLATFORM_DIR]
set extra_lefs   [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]
set project_dir  [file normalize [file join [file dirname [info script]] .. ..]]

if {![file readable $def_file]} {
  cannot_run "cannot read $def_file"
}

set lefs [glob -nocomplain $platform_dir/lef/asap7_tech_*.lef]
foreach tag {L R SL} {
  lappend lefs {*}[glob -nocomplain $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
}
lappend lefs {*}[glob -nocomplain $platform_dir/lef/fakeram*.lef]
lappend lefs {*}$extra_lefs
if {[llength $lefs] < 4} {
  cannot_run "platform LEFs not found under $platform_dir"
}
foreach lef $lefs {
  if {[catch {read_lef $lef} message]} {
    cannot_run "read_lef $lef: $message"
  }
}
if {[catch {read_def $def_file} message]} {
  cannot_run "read_def $def_file: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_run "no design in $def_file"
}
set level [$block getName]
if {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) ne ""} {
  set level $::env(CHECK_LEVEL)
}
if {$level ni {irc_tile irc_cluster}} {
  cannot_run "unknown level $level"
}
set check_name floorplan_$level
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Flow settings are plain "set NAME VALUE" lines
set settings_file [file join $project_dir flow $level setup.tcl]
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  set settings_file $::env(FLOW_SETTINGS)
}
if {![file readable $settings_file]} {
  cannot_run "cannot read the flow settings $settings_file"
}
set settings [dict create]
set source [open $settings_file]
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set\s+(\w+)\s+(\{[^\}]*\}|\S+)\s*$} $line -> name value]} {
    dict set settings $name [string trim $value "{}"]
  }
}
close $source

proc setting {name} {
  global settings settings_file
  if {![dict exists $settings $name]} {
    cannot_run "$name is not in $settings_file"
  }
  return [dict get $settings $name]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

puts "Floorplan check of $level: $def_file"

# ============================================================================
# Instances
# ============================================================================
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  cannot_run "no standard cells in $def_file"
}

proc tile_index {inst} {
  if {[regexp {tile[^0-9/]*\[?([0-9]+)} [$inst getName] -> index]} {
    return $index
  }
  return ""
}

# ============================================================================
# Utilization
# ============================================================================
# Standard cells and taps, with the macros, over the core
set used 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [format %.1f [expr {100.0 * $used / $core_area}]]
if {$level eq "irc_tile"} {
  item utilization_pct [expr {$utilization <= $tile_utilization_limit ? "pass" : "fail"}] \
    $utilization $tile_utilization_limit
} else {
  item utilization_pct info $utilization - "no limit at the cluster"
}

# ============================================================================
# Aspect ratio
# ============================================================================
# Die width over height; the accelerator's cluster slots have the cluster's
# shape, so the tile's own ratio is only reported.
set aspect [format %.3f [expr {double([$die dx]) / [$die dy]}]]
lassign $cluster_aspect_range aspect_low aspect_high
set outline [format "%.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
if {$level eq "irc_cluster"} {
  item aspect_ratio [expr {$aspect >= $aspect_low && $aspect <= $aspect_high ? "pass" : "fail"}] \
    $aspect "$aspect_low-$aspect_high" $outline
} else {
  item aspect_ratio info $aspect - $outline
}

# ============================================================================
# Macro orientation
# ============================================================================
set tiles [dict create]
set wrong {}
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  set orientation [$inst getOrient]
  if {$master_name eq "irc_tile"} {
    set index [tile_index $inst]
    if {$index eq "" || ![dict exists $tile_orientation_by_row $index]} {
      lappend wrong "[$inst getName] (no tile index)"
      continue
    }
    dict set tiles $index $inst
    set allowed [list [dict get $tile_orientation_by_row $index]]
  } elseif {$level eq "irc_tile"} {
    set allowed $tile_macro_orientations
  } else {
    set allowed $store_orientations
  }
  if {$orientation ni $allowed} {
    lappend wrong "[$inst getName] $orientation"
  }
}
set expected_macros [expr {$level eq "irc_tile" ? 20 : 8}]
item macro_count [expr {[llength $macros] == $expected_macros ? "pass" : "fail"}] \
  [llength $macros] $expected_macros
item macro_orientation [expr {[llength $wrong] == 0 ? "pass" : "fail"}] \
  [llength $wrong] 0 [lrange $wrong 0 3]
if {$level eq "irc_cluster"} {
  item tile_instances [expr {[dict size $tiles] == 4 ? "pass" : "fail"}] [dict size $tiles] 4
}

# ============================================================================
# Macro placement and keep-outs
# ============================================================================
set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
item macros_in_core [expr {[llength $outside] == 0 ? "pass" : "fail"}] [llength $outside] 0 \
  [lrange $outside 0 3]

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    if {[boxes_overlap [box_of $a] [box_of $b]]} {
      lappend overlaps "[$a getName]/[$b getName]"
    }
  }
}
item macro_overlap [expr {[llength $overlaps] == 0 ? "pass" : "fail"}] [llength $overlaps] 0 \
  [lrange $overlaps 0 1]

# Each macro with its halo; standard cells may touch the halo edge only
set keepouts {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "irc_tile"} {
    set halo_x [setting tile_halo]
    set halo_y $halo_x
  } else {
    set halo_x [setting macro_halo_x]
    set halo_y [setting macro_halo_y]
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set dx [expr {round($halo_x * $dbu)}]
  set dy [expr {round($halo_y * $dbu)}]
  lappend keepouts [list [$inst getName] [expr {$x0 - $dx}] [expr {$y0 - $dy}] \
    [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}
set intruders {}
foreach inst $cells {
  set cell_box [box_of $inst]
  foreach keepout $keepouts {
    if {[boxes_overlap $cell_box [lrange $keepout 1 4]]} {
      lappend intruders "[$inst getName] in [lindex $keepout 0]"
      break
    }
  }
}
item keepouts_clear [expr {[llength $intruders] == 0 ? "pass" : "fail"}] [llength $intruders] 0 \
  [lrange $intruders 0 1]

set unplaced 0
foreach inst [concat $cells $macros] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
item instances_placed [expr {$unplaced == 0 ? "pass" : "fail"}] $unplaced 0

# ============================================================================
# Tile channels
# ============================================================================
if {$level eq "irc_cluster" && [dict size $tiles] == 4} {
  foreach {west east} {0 1 2 3} {
    set gap [um [expr {[[[dict get $tiles $east] getBBox] xMin] - [[[dict get $tiles $west] getBBox] xMax]}]]
    item "tile_channel_${west}_${east}_um" [expr {$gap >= 0 && $gap <= $tile_channel_limit ? "pass" : "fail"}] \
      [format %.2f $gap] $tile_channel_limit
  }
}

# ============================================================================
# Pin sides
# ============================================================================
proc pin_place {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return $boxes
}

proc on_edge {box edge} {
  global die
  lassign $box x0 y0 x1 y1
  switch $edge {
    north { return [expr {$y1 == [$die yMax]}] }
    south { return [expr {$y0 == [$die yMin]}] }
    west  { return [expr {$x0 == [$die xMin]}] }
    east  { return [expr {$x1 == [$die xMax]}] }
  }
}

# Side of a cluster port, and whether it must lie within the band
proc cluster_side {name} {
  if {[regexp {^(pnl_|scan_in)} $name]} {
    return {west band}
  }
  if {[regexp {^(res_|scan_out)} $name]} {
    return {east band}
  }
  if {[regexp {^(clk|rst_n|ring_)} $name]} {
    return {south corner}
  }
  return {}
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports $bterm
  }
}

set misplaced {}
set checked 0
if {$level eq "irc_tile"} {
  foreach bterm $signal_ports {
    set boxes [pin_place $bterm]
    incr checked
    if {[llength $boxes] == 0} {
      lappend misplaced "[$bterm getName] unplaced"
      continue
    }
    foreach box $boxes {
      if {![on_edge $box north] || [lindex $box 4] ne $tile_pin_layer} {
        lappend misplaced "[$bterm getName] [lindex $box 4]"
        break
      }
    }
  }
  item pins_north_$tile_pin_layer [expr {[llength $misplaced] == 0 && $checked > 0 ? "pass" : "fail"}] \
    [llength $misplaced] 0 "$checked pins; [lrange $misplaced 0 3]"
} else {
  set band_ly ""
  set band_uy ""
  if {[dict size $tiles] == 4} {
    set band_ly [expr {max([[[dict get $tiles 0] getBBox] yMax], [[[dict get $tiles 1] getBBox] yMax])}]
    set band_uy [expr {min([[[dict get $tiles 2] getBBox] yMin], [[[dict get $tiles 3] getBBox] yMin])}]
  }
  set corner_limit [expr {[$die xMin] + round($corner_span_limit * $dbu)}]
  set free {}
  foreach bterm $signal_ports {
    set name [$bterm getName]
    set rule [cluster_side $name]
    if {[llength $rule] == 0} {
      lappend free $name
      continue
    }
    lassign $rule edge extent
    set boxes [pin_place $bterm]
    incr checked
    if {[llength $boxes] == 0} {
      lappend misplaced "$name unplaced"
      continue
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set good [on_edge $box $edge]
      if {$extent eq "band"} {
        set good [expr {$good && $band_ly ne "" && $y0 >= $band_ly && $y1 <= $band_uy}]
      } else {
        set good [expr {$good && $x1 <= $corner_limit}]
      }
      if {!$good} {
        lappend misplaced "$name $edge"
        break
      }
    }
  }
  item pin_sides [expr {[llength $misplaced] == 0 && $checked > 0 ? "pass" : "fail"}] \
    [llength $misplaced] 0 "$checked pins; [lrange $misplaced 0 5]"
  item pins_without_rule info [llength $free] - [lrange $free 0 5]
}

# ============================================================================
# Routing layers
# ============================================================================
proc routing_level {layer_name} {
  global tech
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    cannot_run "unknown layer $layer_name"
  }
  return [$layer getRoutingLevel]
}

set top_layer [dict get $top_layer_by_level $level]
set top_level [routing_level $top_layer]
set highest ""
foreach name {signal_layers clock_layers} {
  set upper [lindex [split [setting $name] -] end]
  if {$highest eq "" || [routing_level $upper] > [routing_level $highest]} {
    set highest $upper
  }
}
item settings_top_layer [expr {[routing_level $highest] <= $top_level ? "pass" : "fail"}] \
  $highest $top_layer "from [file tail $settings_file]"

# Routed wires of signal nets, read from the DEF's NETS section
set wire_layers [dict create]
set source [open $def_file]
set in_nets 0
while {[gets $source line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS\s+\d+} $line]} {
      set in_nets 1
    }
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)} $line] {
    dict incr wire_layers $layer
  }
}
close $source
if {[dict size $wire_layers] == 0} {
  item routed_top_layer info - $top_layer "no routed wires in the DEF"
} else {
  set routed_highest ""
  dict for {layer count} $wire_layers {
    if {$routed_highest eq "" || [routing_level $layer] > [routing_level $routed_highest]} {
      set routed_highest $layer
    }
  }
  item routed_top_layer [expr {[routing_level $routed_highest] <= $top_level ? "pass" : "fail"}] \
    $routed_highest $top_layer
}

# ============================================================================
# Scan chains
# ============================================================================
proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
set clock_root_cache [dict create]
proc clock_root {net} {
  global clock_root_cache
  set start [$net getName]
  if {[dict exists $clock_root_cache $start]} {
    return [dict get $clock_root_cache $start]
  }
  set root ""
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  dict set clock_root_cache $start $root
  return $root
}

# Chain elements reached from a net through repeaters: scan inputs of flops,
# tile scan inputs and scan output ports. A link longer than the repeater
# limit is reported as such, never as a cut.
set widest_search 0
proc chain_sinks {net} {
  global repeater_limit widest_search
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_scan_flop $inst]} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      } elseif {[is_repeater $inst]} {
        if {[dict size $seen] >= $repeater_limit} {
          return [list [list limit $repeater_limit]]
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set widest_search [expr {max($widest_search, [dict size $seen])}]
  return $found
}

set chained [dict create]
set top_chains 0
set block_links 0
set chain_faults {}
set lengths {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $signal_ports] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set state open
  while {$state eq "open"} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      set state "[llength $sinks] successors"
      break
    }
    lassign [lindex $sinks 0] kind object
    switch $kind {
      limit {
        set state "over $object repeaters"
      }
      port {
        set state closed
      }
      block {
        incr block_links
        set state block
      }
      flop {
        if {[dict exists $chained [$object getName]]} {
          set state loop
          break
        }
        dict set chained [$object getName] 1
        incr length
        lappend clocks [clock_root [[$object findITerm CLK] getNet]]
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
          set state "open at [$object getName]"
        }
      }
    }
  }
  set clocks [lsort -unique $clocks]
  if {$length > 0} {
    incr top_chains
    lappend lengths $length
    if {$state ne "closed"} {
      lappend chain_faults "$name $state"
    }
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
      lappend chain_faults "$name clocks {$clocks}"
    }
  } elseif {$state ni {block}} {
    lappend chain_faults "$name $state"
  }
}

set expected_chains [expr {$level eq "irc_tile" ? $tile_chain_count : $top_chain_count}]
item scan_chains [expr {$top_chains == $expected_chains ? "pass" : "fail"}] $top_chains $expected_chains \
  [expr {[llength $lengths] > 0 ? "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" : "not stitched"}]
if {$level eq "irc_cluster"} {
  item scan_tile_links [expr {$block_links == $tile_chain_links ? "pass" : "fail"}] $block_links $tile_chain_links
}
item scan_link_search info $widest_search $repeater_limit "nets searched from one chain element"
item scan_chain_faults [expr {[llength $chain_faults] == 0 ? "pass" : "fail"}] [llength $chain_faults] 0 \
  [lrange $chain_faults 0 3]

set unchained 0
set plain_flops 0
foreach inst $cells {
  if {[is_scan_flop $inst]} {
    if {![dict exists $chained [$inst getName]]} {
      incr unchained
    }
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
item scan_flops_unchained [expr {$unchained == 0 ? "pass" : "fail"}] $unchained 0
item registers_without_scan info $plain_flops - "reset synchronizer first stages and latches"

finish
