# ============================================================================
# clock_check.tcl : insertion delay, skew and macro clock offset
# ============================================================================
# openroad -exit -no_init scripts/checks/clock_check.tcl, with PLATFORM_DIR
# and either CHECK_DEF (a placed design with its clock tree) or CHECK_NETLIST
# and CHECK_SPEF (routed netlists, SPEF entries as FILE or INSTANCE=FILE).

# ============================================================================
# Targets
# ============================================================================
set insertion_limit_ps    650.0
set tile_skew_limit_ps    60.0
set cluster_skew_limit_ps 120.0
set tile_pattern          {^(.*?tile[^0-9/]*\[?[0-9]+\]?[^/]*)/}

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
if {$def_file ne ""} {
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
  read_def [must_read $def_file]
  set level [[ord::get_db_block] getName]
} else {
  foreach netlist $netlists {
    read_verilog [must_read $netlist]
  }
  set level [env_or CHECK_LEVEL irc_cluster]
  link_design $level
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
      read_spef -path $path [must_read $file]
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
# Register clock pins, and the clock pins of macros. A hardened tile seen as
# a block is reported apart, because its pin is not a sink.
proc rise_arrival_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

set sinks [dict create]
set block_pins [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_pins [dict create]
foreach reference {fakeram7_128x64 fakeram_256x128 irc_tile} {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $reference" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
        continue
      }
      if {$reference eq "irc_tile"} {
        dict set block_pins [get_full_name $pin] $pin
      } else {
        dict set sinks [get_full_name $pin] $pin
        dict set macro_pins [get_full_name $pin] $cell
      }
    }
  }
}
if {[dict size $sinks] == 0} {
  cannot_run "no clock sinks found"
}

set latency [dict create]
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

lassign [spread [dict keys $latency]] low high skew
set worst ""
dict for {name value} $latency {
  if {$value == $high} {
    set worst $name
  }
}
item insertion_delay_ps [expr {$high <= $insertion_limit_ps ? "pass" : "fail"}] \
  [format %.1f $high] $insertion_limit_ps $worst

# ============================================================================
# Skew by tile and across the cluster
# ============================================================================
# Skew is the spread of the late clock arrivals over every sink of a group.
set groups [dict create]
dict for {name value} $latency {
  if {[regexp $tile_pattern $name -> tile]} {
    dict lappend groups $tile $name
  } else {
    dict lappend groups top $name
  }
}

if {$level eq "irc_tile"} {
  item tile_skew_ps [expr {$skew <= $tile_skew_limit_ps ? "pass" : "fail"}] \
    [format %.1f $skew] $tile_skew_limit_ps [format "latency %.1f to %.1f" $low $high]
} else {
  dict for {group names} $groups {
    if {$group eq "top"} {
      continue
    }
    lassign [spread $names] group_low group_high group_skew
    item "tile_skew_ps $group" [expr {$group_skew <= $tile_skew_limit_ps ? "pass" : "fail"}] \
      [format %.1f $group_skew] $tile_skew_limit_ps [format "latency %.1f to %.1f" $group_low $group_high]
  }
  if {[dict exists $groups top]} {
    lassign [spread [dict get $groups top]] top_low top_high top_skew
    item top_latency_ps info [format %.1f $top_high] - [format "top sinks %.1f to %.1f" $top_low $top_high]
  }
  item cluster_skew_ps [expr {$skew <= $cluster_skew_limit_ps ? "pass" : "fail"}] \
    [format %.1f $skew] $cluster_skew_limit_ps [format "latency %.1f to %.1f" $low $high]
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
}

# ============================================================================
# Macro clock offset
# ============================================================================
# Offset of each macro clock pin from the mean clock arrival at the registers
# that launch the worst paths to its inputs. Negative means the macro is
# clocked early.
set offsets {}
dict for {name cell} $macro_pins {
  if {![dict exists $latency $name]} {
    continue
  }
  set inputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
  set drivers {}
  set paths [find_timing_paths -to $inputs -path_delay max \
    -group_path_count [expr {4 * [llength $inputs]}] -endpoint_path_count 4 -unique_paths_to_endpoint]
  foreach path $paths {
    set start_name [get_full_name [get_property $path startpoint]]
    if {[dict exists $latency $start_name]} {
      lappend drivers [dict get $latency $start_name]
    }
  }
  if {[llength $drivers] > 0} {
    set mean [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers]}]
    lappend offsets [expr {[dict get $latency $name] - $mean}]
  }
}
if {[llength $offsets] > 0} {
  item macro_clock_offset_ps info [format %.1f [tcl::mathfunc::max {*}$offsets]] - \
    [format "%d macros, %.1f to %.1f, mean %.1f" [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
} else {
  item macro_clock_offset_ps info - - "no macro with registered inputs"
}

set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts "CHECK $check_name $verdict $failures 0"
exit [expr {$failures == 0 ? 0 : 1}]
