# ============================================================================
# clock_check.tcl : insertion delay, skew and macro clock offset
# ============================================================================
# openroad -exit -no_init scripts/checks/clock_check.tcl, or any timer that
# takes OpenROAD's commands, with PLATFORM_DIR and either CHECK_DEF (a placed
# design with its clock tree) or CHECK_NETLIST and CHECK_SPEF (routed
# netlists, SPEF entries as FILE or INSTANCE=FILE).
# CHECK_LEVEL names the top in netlist mode. Every INSTANCE=FILE entry names
# a hardened block whose sinks are grouped and timed flat.

# ============================================================================
# Targets
# ============================================================================
set insertion_limit_ps    650.0
set tile_budget_ps        340.0
set tile_skew_limit_ps    60.0
set cluster_skew_limit_ps 120.0
set skew_clock            clk

# A macro clock pin arrives no later than the registers that drive the
# macro, and at most this much ahead of them.
set macro_lead_limit_ps   40.0

# ============================================================================
# Reporting
# ============================================================================
set failures 0
set check_name clock

proc item {name verdict figure limit {detail ""}} {
  global failures
  if {$verdict ne "pass" && $verdict ne "info"} {
    set verdict FAIL
    incr failures
  }
  puts [format "  %-30s %-5s %10s %10s  %s" $name $verdict $figure $limit $detail]
}

proc cannot_run {message} {
  global check_name
  puts "error: $message"
  puts "CHECK $check_name FAIL cannot-run 0"
  exit 1
}

# The script sources itself once more under catch, so that an error in any
# step still ends in a failing result line.
if {![info exists checks_sourced]} {
  set checks_sourced 1
  if {[catch {source [info script]} message]} {
    cannot_run $message
  }
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc must_read {path} {
  if {![file readable $path]} {
    cannot_run "cannot read $path"
  }
  return $path
}

# ============================================================================
# Libraries at SS
# ============================================================================
suppress_message STA 1212

set project_dir  [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir [env_or PLATFORM_DIR ""]
if {$platform_dir eq ""} {
  cannot_run "PLATFORM_DIR is not set"
}
set def_file [env_or CHECK_DEF ""]
set netlists [env_or CHECK_NETLIST ""]
set spefs    [env_or CHECK_SPEF ""]
if {($def_file eq "") == ($netlists eq "")} {
  cannot_run "set either CHECK_DEF or CHECK_NETLIST"
}

foreach tag {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set matches [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${tag}_SS_nldm_*]
    if {[llength $matches] == 0} {
      cannot_run "no $family $tag SS Liberty under $platform_dir"
    }
    read_liberty [lindex [lsort $matches] 0]
  }
}
foreach macro {fakeram7_128x64 fakeram_256x128} {
  read_liberty [must_read $platform_dir/lib/NLDM/$macro.lib]
}
foreach liberty [env_or CHECK_LIBS ""] {
  read_liberty [must_read $liberty]
}

# ============================================================================
# Design and parasitics
# ============================================================================
# The LEFs are read in both modes, because a timer with a layout database
# refuses a netlist without its technology.
foreach lef [glob -nocomplain $platform_dir/lef/asap7_tech_*.lef] {
  read_lef $lef
}
foreach tag {L R SL} {
  read_lef [lindex [glob $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_*.lef] 0]
}
foreach macro {fakeram7_128x64 fakeram_256x128} {
  read_lef [must_read $platform_dir/lef/$macro.lef]
}
foreach lef [env_or CHECK_LEFS ""] {
  read_lef [must_read $lef]
}

set blocks {}
if {$def_file ne ""} {
  read_def [must_read $def_file]
  set level [[ord::get_db_block] getName]
} else {
  foreach netlist $netlists {
    read_verilog [must_read $netlist]
  }
  set level [env_or CHECK_LEVEL irc_cluster]
  link_design -hier $level
}
set level [env_or CHECK_LEVEL $level]
set check_name clock_$level

set ::clock_tree_built 1
read_sdc [must_read [env_or CHECK_SDC [file join $project_dir constraints ${level}_func.sdc]]]
set_propagated_clock [all_clocks]

if {$def_file ne ""} {
  source [must_read [file join $platform_dir setRC.tcl]]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  if {[llength $spefs] == 0} {
    cannot_run "CHECK_NETLIST needs CHECK_SPEF"
  }
  foreach entry $spefs {
    if {[regexp {^([^=]+)=(.+)$} $entry -> path file]} {
      if {[llength [get_pins -quiet $path/*]] == 0} {
        cannot_run "no instance $path for its parasitics"
      }
      read_spef -path $path [must_read $file]
      lappend blocks $path
    } else {
      read_spef [must_read $entry]
    }
  }
  set parasitics "from [llength $spefs] SPEF files"
}
puts "Clock check of $level at SS with the SDC's derates, parasitics $parasitics"
sta::find_timing 1

# ============================================================================
# Clock sinks
# ============================================================================
# Register clock pins by clock, and the clock pins of macros, which are all
# on the core clock. A hardened tile seen as a block is reported apart,
# because its pin is not a sink.
proc rise_arrival_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

set sinks [dict create]
set sink_clock [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set sinks [get_full_name $pin] $pin
    dict set sink_clock [get_full_name $pin] [get_name $clock]
  }
}

# Tiles linked as netlists are hierarchical instances, not blocks, and
# their pins carry no properties, so they are only looked up as blocks.
set references {fakeram7_128x64 fakeram_256x128}
if {[llength $blocks] == 0} {
  lappend references irc_tile
}
set block_pins [dict create]
set macro_pins [dict create]
foreach reference $references {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $reference" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
        continue
      }
      if {$reference eq "irc_tile"} {
        dict set block_pins [get_full_name $pin] $pin
      } else {
        dict set sinks [get_full_name $pin] $pin
        dict set sink_clock [get_full_name $pin] $skew_clock
        dict set macro_pins [get_full_name $pin] $cell
      }
    }
  }
}
if {[dict size $sinks] == 0} {
  cannot_run "no clock sinks found"
}

set latency [dict create]
set unclocked {}
dict for {name pin} $sinks {
  set arrival [rise_arrival_ps $pin]
  if {$arrival eq ""} {
    lappend unclocked $name
  } else {
    dict set latency $name $arrival
  }
}
item clock_sinks [expr {[llength $unclocked] == 0 ? "pass" : "fail"}] [dict size $latency] - \
  "[dict size $macro_pins] macro pins, [llength $unclocked] without a clock [lrange $unclocked 0 2]"

# ============================================================================
# Insertion delay
# ============================================================================
proc spread {names} {
  global latency
  set values [lmap name $names {dict get $latency $name}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {$high - $low}]]
}

proc mean {names} {
  global latency
  set values [lmap name $names {dict get $latency $name}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc earliest {names} {
  global latency
  set first [lindex $names 0]
  foreach name $names {
    if {[dict get $latency $name] < [dict get $latency $first]} {
      set first $name
    }
  }
  return $first
}

proc latest {names} {
  global latency
  set worst [lindex $names 0]
  foreach name $names {
    if {[dict get $latency $name] > [dict get $latency $worst]} {
      set worst $name
    }
  }
  return $worst
}

set worst [latest [dict keys $latency]]
set high [dict get $latency $worst]
item insertion_delay_ps [expr {$high <= $insertion_limit_ps ? "pass" : "fail"}] \
  [format %.1f $high] $insertion_limit_ps $worst
if {$level eq "irc_tile"} {
  item tile_insertion_budget_ps [expr {$high <= $tile_budget_ps ? "pass" : "fail"}] \
    [format %.1f $high] $tile_budget_ps "from the tile clock pin"
}

# ============================================================================
# Skew by tile and across the cluster
# ============================================================================
# Skew is the spread of the late clock arrivals over every sink of a group.
# Sinks of a block timed flat are grouped by its instance path.
set by_clock [dict create]
dict for {name value} $latency {
  dict lappend by_clock [dict get $sink_clock $name] $name
}
set level_skew_limit [expr {$level eq "irc_tile" ? $tile_skew_limit_ps : $cluster_skew_limit_ps}]

# Spare flops (CHECK_SPARES, a pattern of their instance names) are sinks of
# the tree like any other register and count in the skew against its limit.
# Beside it stand the skew over the functional sinks alone and the arrival
# range of the spare flops, so that a fix that takes a spare flop knows its
# clock. The earliest and latest sink of each range are named.
set spare_pattern [env_or CHECK_SPARES ""]
proc is_spare {name} {
  global spare_pattern
  return [expr {$spare_pattern ne "" && [string match $spare_pattern [file dirname $name]]}]
}

dict for {clock names} $by_clock {
  lassign [spread $names] low high skew
  item "skew_ps $clock" [expr {$skew <= $level_skew_limit ? "pass" : "fail"}] \
    [format %.1f $skew] $level_skew_limit [format "%d sinks, latency %.1f (%s) to %.1f (%s)" [llength $names] \
    $low [earliest $names] $high [latest $names]]
  if {$spare_pattern ne ""} {
    set spares [lmap name $names {expr {[is_spare $name] ? $name : [continue]}}]
    set functional [lmap name $names {expr {[is_spare $name] ? [continue] : $name}}]
    if {[llength $functional] > 0} {
      lassign [spread $functional] low high skew
      item "functional_skew_ps $clock" info [format %.1f $skew] - \
        [format "%d sinks without spare flops, latency %.1f (%s) to %.1f (%s)" [llength $functional] \
        $low [earliest $functional] $high [latest $functional]]
    }
    if {[llength $spares] > 0} {
      lassign [spread $spares] low high skew
      item "spare_clock_ps $clock" info [format %.1f $skew] - \
        [format "%d spare flops, latency %.1f (%s) to %.1f (%s)" [llength $spares] \
        $low [earliest $spares] $high [latest $spares]]
    } else {
      item "spare_clock_ps $clock" info - - "no spare flop on this clock"
    }
  }
  set registers [lmap name $names {expr {[dict exists $macro_pins $name] ? [continue] : $name}}]
  if {[llength $registers] > 0 && [llength $registers] < [llength $names]} {
    lassign [spread $registers] low high skew
    item "register_skew_ps $clock" info [format %.1f $skew] - \
      [format "%d registers without macros, latency %.1f to %.1f" [llength $registers] $low $high]
  }
}

# With CHECK_TRACE set, the capture clock path of the earliest and the
# latest sink of the skew clock is reported in full, through each one's
# worst data path.
if {[env_or CHECK_TRACE 0] && [dict exists $by_clock $skew_clock]} {
  set names [dict get $by_clock $skew_clock]
  foreach {end name} [list earliest [earliest $names] latest [latest $names]] {
    puts "Clock path of the $end sink $name"
    report_checks -to [get_pins [file dirname $name]/D] -path_delay max -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1
  }
}

if {[llength $blocks] > 0 && [dict exists $by_clock $skew_clock]} {
  set top_names {}
  set grouped [dict create]
  foreach name [dict get $by_clock $skew_clock] {
    set owner top
    foreach block $blocks {
      if {[string first "$block/" $name] == 0} {
        set owner $block
        break
      }
    }
    dict lappend grouped $owner $name
  }
  foreach block $blocks {
    if {![dict exists $grouped $block]} {
      item "tile_sinks $block" fail 0 - "no clock sinks inside"
      continue
    }
    set names [dict get $grouped $block]
    lassign [spread $names] low high skew
    item "tile_skew_ps $block" [expr {$skew <= $tile_skew_limit_ps ? "pass" : "fail"}] \
      [format %.1f $skew] $tile_skew_limit_ps [format "%d sinks, latency %.1f to %.1f, mean %.1f" [llength $names] \
      $low $high [mean $names]]

    # The tile pin is a hierarchical pin without a timing node, so the
    # arrival at the first cells on its net stands for it.
    set roots {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $block/clk]] {
      if {[get_property $pin direction] eq "input"} {
        set arrival [rise_arrival_ps $pin]
        if {$arrival ne ""} {
          lappend roots $arrival
        }
      }
    }
    if {[llength $roots] > 0} {
      set root [tcl::mathfunc::min {*}$roots]
      item "tile_clock_pin_ps $block" info [format %.1f $root] - \
        [format "inside the tile %.1f, budget %.1f" [expr {$high - $root}] $tile_budget_ps]
    }
  }
  if {[dict exists $grouped top]} {
    set names [dict get $grouped top]
    lassign [spread $names] low high skew
    item top_latency_ps info [format %.1f $high] - \
      [format "%d top sinks, %.1f (%s) to %.1f (%s), mean %.1f" [llength $names] $low [earliest $names] $high \
      [latest $names] [mean $names]]
  }
}

if {[dict size $block_pins] > 0} {
  set values {}
  dict for {name pin} $block_pins {
    set arrival [rise_arrival_ps $pin]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {[llength $values] > 0} {
    item tile_clock_pins_ps info [format %.1f [tcl::mathfunc::max {*}$values]] - \
      [format "%d tile clock pins, %.1f to %.1f, not sinks" [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# ============================================================================
# Macro clock offset
# ============================================================================
# Offset of each macro clock pin from the mean clock arrival at the registers
# in the fan-in of its data, address and enable pins. Negative means the
# macro is clocked early. Startpoints are taken as cells and matched to
# their clock pins by instance name.
set register_latency [dict create]
dict for {name value} $latency {
  dict set register_latency [file dirname $name] $value
}

set offsets {}
set unmatched 0
dict for {name cell} $macro_pins {
  set inputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
  set drivers {}
  foreach owner [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    set owner_name [get_full_name $owner]
    if {[dict exists $register_latency $owner_name]} {
      lappend drivers [dict get $register_latency $owner_name]
    }
  }
  if {[llength $drivers] == 0} {
    incr unmatched
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers]}]
  set offset [expr {[dict get $latency $name] - $mean}]
  if {[llength $offsets] == 0 || $offset > [tcl::mathfunc::max {*}$offsets]} {
    set latest_macro $name
  }
  lappend offsets $offset
}
if {[llength $offsets] > 0} {
  item macro_clock_offset_ps [expr {$unmatched == 0 ? "info" : "fail"}] \
    [format %.1f [tcl::mathfunc::max {*}$offsets]] - \
    [format "%d macros, %.1f to %.1f, mean %.1f, %d without driving registers, latest %s" [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] $unmatched $latest_macro]
  set late [llength [lmap offset $offsets {expr {$offset > 0.0 ? 1 : [continue]}}]]
  set early [llength [lmap offset $offsets {expr {$offset < -$macro_lead_limit_ps ? 1 : [continue]}}]]
  item macro_clock_late [expr {$late == 0 ? "pass" : "fail"}] $late 0 \
    [format "macros clocked after their registers, latest %+.1f ps (%s)" [tcl::mathfunc::max {*}$offsets] $latest_macro]
  item macro_clock_lead [expr {$early == 0 ? "pass" : "fail"}] $early 0 \
    [format "macros clocked more than %.0f ps ahead, earliest %+.1f ps" $macro_lead_limit_ps [tcl::mathfunc::min {*}$offsets]]
} elseif {[dict size $macro_pins] > 0} {
  item macro_clock_offset_ps fail - - "no driving register found for [dict size $macro_pins] macros"
}

set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts "CHECK $check_name $verdict $failures 0"
exit [expr {$failures == 0 ? 0 : 1}]
