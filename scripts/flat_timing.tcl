# ============================================================================
# flat_timing.tcl : cluster timing with its tiles linked flat
# ============================================================================
# One mode and one corner a session: setup at ss, hold at ff.

proc fail {message} {
  puts "FLAT ERROR $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    fail "$name: $path does not exist"
  }
  return $path
}

# ============================================================================
# Settings
# ============================================================================

set mode         [setting FLAT_MODE func]
set corner       [setting FLAT_CORNER ss]
set platform_dir [setting FLAT_PLATFORM build/platform/asap7]
set report_dir   [setting FLAT_REPORT_DIR build/flat]
set path_count   [setting FLAT_PATH_COUNT 5]

switch -- $corner {
  ss      { set check setup; set corner_tag SS; set delay max }
  ff      { set check hold;  set corner_tag FF; set delay min }
  default { fail "corner $corner is neither ss nor ff" }
}

set cluster_netlist [input_file FLAT_CLUSTER_NETLIST]
set tile_netlist    [input_file FLAT_TILE_NETLIST]
set tile_spef       [input_file FLAT_TILE_SPEF]
set constraints     [input_file FLAT_CONSTRAINTS_DIR]/[setting FLAT_LEVEL irc_cluster]_$mode.sdc
if {![file readable $constraints]} {
  fail "no constraints $constraints"
}

# The cluster parasitics can be left out on purpose, with the word none, to
# time a placed cluster; its wires are then ideal.
set cluster_spef [setting FLAT_CLUSTER_SPEF]
if {$cluster_spef ne "none" && ![file readable $cluster_spef]} {
  fail "FLAT_CLUSTER_SPEF: $cluster_spef does not exist"
}
file mkdir $report_dir

# ============================================================================
# Libraries
# ============================================================================

# LVT first, so that its ps and fF set the units; macros last
set nldm_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set matches [lsort [glob -nocomplain $nldm_dir/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_*.lib*]]
    if {[llength $matches] == 0} {
      fail "no $family $vt $corner_tag Liberty in $nldm_dir"
    }
    read_liberty [lindex $matches 0]
  }
}
foreach macro {fakeram7_128x64 fakeram_256x128} {
  if {![file readable $nldm_dir/$macro.lib]} {
    fail "no Liberty for $macro in $nldm_dir"
  }
  read_liberty $nldm_dir/$macro.lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

# The tile netlist defines irc_tile, so the four instances link to its gates
# and not to a timing view. A timer with a layout database needs the LEFs and
# must keep the hierarchy, or read_spef -path finds no tile.
set link_options {}
if {[info commands read_lef] ne ""} {
  read_lef [lindex [glob $platform_dir/lef/asap7_tech_*.lef] 0]
  foreach tag {L R SL} {
    read_lef [lindex [glob $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_*.lef] 0]
  }
  foreach macro {fakeram7_128x64 fakeram_256x128} {
    read_lef $platform_dir/lef/$macro.lef
  }
  set link_options -hier
}
read_verilog $tile_netlist
read_verilog $cluster_netlist
link_design {*}$link_options irc_cluster

# Tiles by instance name, because a timer that keeps the hierarchy in its
# database lists their leaf cells, not the instances, under get_cells.
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
foreach tile $tiles {
  if {[llength [get_pins -quiet $tile/clk]] != 1} {
    fail "no tile instance $tile in the cluster netlist"
  }
}

if {$cluster_spef ne "none"} {
  read_spef $cluster_spef
}
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# ============================================================================
# Boundary paths
# ============================================================================

set report $report_dir/${mode}_${corner}.rpt
set channel [open $report w]
puts $channel "mode $mode corner $corner check $check"
puts $channel "cluster $cluster_netlist parasitics $cluster_spef"
puts $channel "tile $tile_netlist parasitics $tile_spef"
close $channel

# Worst path through each group of tile pins. The spine group holds every
# tile pin but scan and clock, so it gives the worst path across the boundary.
set groups {
  spine {pw_* cmd_* bc_* rs_* rst_n}
  pw_   {pw_*}
  cmd_  {cmd_*}
  bc_   {bc_*}
  rs_   {rs_*}
}
foreach {group patterns} $groups {
  set pins {}
  foreach tile $tiles {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $tile/$pattern] {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    fail "no tile pins match $patterns"
  }
  set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FLAT $mode $corner $check $group unconstrained"
    continue
  }
  # One path comes back for each path group, so the worst is their minimum
  set slack [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  puts [format "FLAT %s %s %s %-6s slack=%.1f" $mode $corner $check $group $slack]
  report_checks -through $pins -path_delay $delay -group_path_count $path_count \
    -fields {slew cap fanout} -digits 1 >> $report
}

# ============================================================================
# Whole design
# ============================================================================

report_checks -path_delay $delay -group_path_count $path_count -digits 1 >> $report

set worst [worst_slack -$delay]
set total [total_negative_slack -$delay]
puts [format "FLAT %s %s %s wns=%.1f tns=%.1f" $mode $corner $check $worst $total]

# A negative slack fails the check, but the session still ends normally, so
# that a failed run stays apart from a failed check.
set verdict [expr {$worst >= 0.0 ? "PASS" : "FAIL"}]
puts [format "CHECK flat_%s_%s %s %.1f 0" $mode $corner $verdict $worst]
