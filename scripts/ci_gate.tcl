# ============================================================================
# ci_gate.tcl : layout gate on a level's last database
# ============================================================================
# openroad -exit -no_init scripts/ci_gate.tcl, with GATE_LEVEL, GATE_DEF,
# GATE_SDC, GATE_STAGE, PLATFORM_DIR and GATE_PENDING set. GATE_LEFS and
# GATE_LIBERTY_SS and GATE_LIBERTY_FF add hardened blocks, GATE_DRC_REPORTS
# names the router's reports of the run.

# ============================================================================
# Reporting
# ============================================================================
set failures 0
set listed   0
set check_name ci_gate

# A failing item is forgiven only where the pending list names its key
proc item {key name passed figure limit {detail ""}} {
  global failures listed level
  set covered [pending_covers $level $key]
  if {$passed} {
    set verdict pass
    if {$covered} {
      set detail [string trim "$detail (listed in pending, which can drop $level:$key)"]
    }
  } elseif {$covered} {
    set verdict pending
    incr listed
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "  %-24s %-8s %-12s %12s %12s  %s" $name $verdict $key $figure $limit $detail]
}

proc finish {} {
  global failures listed check_name
  set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
  puts "CHECK $check_name $verdict $failures $listed"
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
if {![info exists gate_sourced]} {
  set gate_sourced 1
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

proc optional_env {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

set level        [required_env GATE_LEVEL]
set def_file     [required_env GATE_DEF]
set sdc_file     [required_env GATE_SDC]
set stage        [required_env GATE_STAGE]
set platform_dir [required_env PLATFORM_DIR]
set pending_file [required_env GATE_PENDING]
set check_name   ci_gate_$level

set stage_order {2_floorplan 3_place 4_cts 5_route 6_final}
set stage_index [lsearch $stage_order $stage]
if {$stage_index < 0} {
  cannot_run "unknown stage $stage"
}
set clock_tree_built [expr {$stage_index >= [lsearch $stage_order 4_cts]}]
set routed           [expr {$stage_index >= [lsearch $stage_order 5_route]}]

foreach file [list $def_file $sdc_file $pending_file] {
  if {![file readable $file]} {
    cannot_run "cannot read $file"
  }
}

# ============================================================================
# Pending list
# ============================================================================
# Keys are LEVEL:CHECK or LEVEL:CHECK:ITEM, with * allowed in LEVEL and ITEM.
set pending_keys {}
set source [open $pending_file]
foreach line [split [read $source] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend pending_keys [lindex [split $line] 0]
}
close $source

proc pending_covers {level check} {
  global pending_keys
  foreach key $pending_keys {
    set fields [split $key :]
    if {[llength $fields] < 2} {
      continue
    }
    if {[string match [lindex $fields 0] $level] && [lindex $fields 1] eq $check} {
      return 1
    }
  }
  return 0
}

puts "Layout gate of $level at $stage: $def_file"

# ============================================================================
# Libraries and layout
# ============================================================================
set kit_macros {fakeram7_128x64 fakeram_256x128}
set threshold_tags {L R SL}
set corners {ss ff}
array set corner_tag {ss SS ff FF}

proc platform_file {pattern} {
  global platform_dir
  set matches [lsort [glob -nocomplain [file join $platform_dir $pattern]]]
  if {[llength $matches] == 0} {
    cannot_run "nothing matches $pattern under $platform_dir"
  }
  return [lindex $matches 0]
}

set lefs [list [platform_file lef/asap7_tech_*.lef]]
foreach tag $threshold_tags {
  lappend lefs [platform_file lef/asap7sc7p5t_28_${tag}_1x_*.lef]
}
foreach macro $kit_macros {
  lappend lefs [platform_file lef/$macro.lef]
}
lappend lefs {*}[optional_env GATE_LEFS]
foreach lef $lefs {
  read_lef $lef
}

define_corners {*}$corners
foreach corner $corners {
  set files {}
  foreach tag $threshold_tags {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      lappend files [platform_file lib/NLDM/asap7sc7p5t_${family}_${tag}VT_$corner_tag($corner)_nldm_*.lib*]
    }
  }

  # The kit macros have a typical view only, used at both corners
  foreach macro $kit_macros {
    lappend files [platform_file lib/NLDM/$macro.lib]
  }
  lappend files {*}[optional_env GATE_LIBERTY_[string toupper $corner]]
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_run "no design in $def_file"
}
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Constraints that match nothing
# ============================================================================
# The reader only warns about a name that matches nothing, so its messages
# are collected and counted.
set ::clock_tree_built $clock_tree_built
sta::redirect_string_begin
set sdc_status [catch {read_sdc $sdc_file} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages

set unmatched {}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|no valid objects|matches nothing|no objects} $line]} {
    lappend unmatched [string trim $line]
  }
}
if {$sdc_status} {
  lappend unmatched "read_sdc stopped: $sdc_error"
}
item sdc sdc_names_matched [expr {[llength $unmatched] == 0}] [llength $unmatched] 0 \
  [lindex $unmatched 0]

# ============================================================================
# Unconstrained endpoints
# ============================================================================
# Every class of check_setup: unconstrained endpoints, unclocked registers,
# ports without delays, multiple clocks, loops and generated clocks.
# The asynchronous reset inputs have no input delay by design: the SDC bounds
# them with a maximum delay instead, so they are taken out of that class.
set async_inputs [optional_env GATE_ASYNC_INPUTS]
set setup_errors {}
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects [lrange $error 1 end]
  if {[string match "*missing set_input_delay*" [lindex $error 0]]} {
    set kept {}
    foreach object $objects {
      if {[lsearch -exact $async_inputs [string trim $object]] < 0} {
        lappend kept $object
      }
    }
    if {[llength $kept] == 0} {
      puts "  [lindex $error 0] (asynchronous inputs only: $objects)"
      continue
    }
    set error [concat [list [lindex $error 0]] $kept]
  }
  lappend setup_errors $error
}
set endpoint_count 0
foreach error $setup_errors {
  puts "  [lindex $error 0]"
  foreach object [lrange $error 1 5] {
    puts "    $object"
  }
  incr endpoint_count [expr {max(1, [llength $error] - 1)}]
}
item constrained check_setup [expr {[llength $setup_errors] == 0}] $endpoint_count 0 \
  [lindex [lindex $setup_errors 0] 0]

# ============================================================================
# Placement and macros
# ============================================================================
set placement_status [catch {check_placement -verbose} placement_error]
item placement check_placement [expr {$placement_status == 0}] \
  [expr {$placement_status ? "illegal" : "legal"}] legal \
  [expr {$placement_status ? $placement_error : ""}]

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set outside {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  if {![$inst isPlaced] || $x0 < [$core xMin] || $y0 < [$core yMin] ||
      $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
item macros macros_in_core [expr {[llength $outside] == 0 && [llength $macros] > 0}] \
  [llength $outside] 0 "[llength $macros] macros [lrange $outside 0 2]"

set overlaps {}
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  lassign [box_of [lindex $macros $i]] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [box_of [lindex $macros $j]] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
item macros macro_overlap [expr {[llength $overlaps] == 0}] [llength $overlaps] 0 \
  [lrange $overlaps 0 1]

# ============================================================================
# Supply connections
# ============================================================================
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
set supply_names [lmap net $supply_nets {$net getName}]

set loose {}
set loose_count 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr loose_count
      if {[llength $loose] < 3} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
item grid supply_pins [expr {$loose_count == 0}] $loose_count 0 $loose

foreach name {VDD VSS} {
  if {$name ni $supply_names} {
    item grid power_grid_$name 0 missing connected "no supply net $name"
    continue
  }
  set grid_status [catch {check_power_grid -net $name} grid_error]
  item grid power_grid_$name [expr {$grid_status == 0}] \
    [expr {$grid_status ? "open" : "connected"}] connected \
    [expr {$grid_status ? $grid_error : ""}]
}

# ============================================================================
# Routing
# ============================================================================
# Judged at every stage, so a level that has not routed yet fails here
# unless the pending list names its routing.
set unrouted 0
set unrouted_names {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {[llength $unrouted_names] < 3} {
      lappend unrouted_names [$net getName]
    }
  }
}
item routing routed_nets [expr {$unrouted == 0}] $unrouted 0 $unrouted_names

# Each report of the router lists one violation per "violation type" line
set reports [optional_env GATE_DRC_REPORTS]
set violations 0
set report_problem ""
if {!$routed} {
  set report_problem "no routing at $stage"
} elseif {[llength $reports] == 0} {
  set report_problem "no router report given"
}
foreach report $reports {
  if {![file readable $report]} {
    set report_problem "cannot read $report"
    continue
  }
  set source [open $report]
  set text [read $source]
  close $source
  set found [regexp -all -line -nocase {^\s*violation type} $text]
  if {$found == 0 && [string trim $text] ne ""} {
    set report_problem "no violation lines in non-empty $report"
  }
  incr violations $found
}
item routing router_drc [expr {$report_problem eq "" && $violations == 0}] \
  [expr {$report_problem eq "" ? $violations : "unread"}] 0 $report_problem

# ============================================================================
# Slack
# ============================================================================
# Slack is judged by the sign-off command's own slack check, which CI runs
# on the same layout one corner at a time. Both corners loaded in one session
# here gave hold 15 ps worse than it, so this gate leaves slack alone.

finish
