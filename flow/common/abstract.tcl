# ============================================================================
# abstract.tcl : block LEF or one corner's timing view
# ============================================================================
set flow_corners [list $::env(VIEW_CORNER)]
if {$::env(VIEW_CORNER) eq "lef"} {
  set flow_corners ss
}
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

set view_dir [file join $result_dir abstract]
file mkdir $view_dir

# A func view keeps the names that the level above was built with. A view of
# another mode carries the mode in its file and library name.
set view_mode func
if {[info exists ::env(VIEW_MODE)]} {
  set view_mode $::env(VIEW_MODE)
}
set view_name ${level}_$::env(VIEW_CORNER)
if {$view_mode ne "func"} {
  set view_name ${level}_${view_mode}_$::env(VIEW_CORNER)
}

# Block views of the mode, in pairs of module and Liberty file for the
# session's corner, in place of the func views that the level's setup names
if {[info exists ::env(VIEW_BLOCK_LIBERTY)]} {
  foreach {block liberty} $::env(VIEW_BLOCK_LIBERTY) {
    set index [lsearch -glob -index 0 $macro_views */$block.lef]
    if {$index < 0 || ![file exists $liberty]} {
      error "no $block view among the macros of $level, or no file $liberty"
    }
    lset macro_views $index 1 [dict create $::env(VIEW_CORNER) $liberty]
  }
}

read_libraries
read_db [file join $result_dir $::env(VIEW_SOURCE).odb]

if {$::env(VIEW_CORNER) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $level.lef]
  exit
}

# A view made before routing still has an ideal clock
set ::clock_tree_built [expr {$::env(VIEW_SOURCE) ni {2_floorplan 3_place}}]

# Constraints of the mode. Those of another mode than func are copied, with
# their copy without driving cells, into a folder of the mode, because the
# func copy in the result folder is the one the flow reads.
if {$view_mode eq "func"} {
  read_constraints 1
} else {
  set mode_sdc [file normalize [file join $flow_dir .. constraints ${level}_$view_mode.sdc]]
  if {[info exists ::env(VIEW_SDC)]} {
    set mode_sdc [file normalize $::env(VIEW_SDC)]
  }
  set flow_result_dir $result_dir
  set result_dir [file join $view_dir $view_mode]
  file mkdir $result_dir
  file copy -force $mode_sdc [file join $result_dir $level.sdc]
  set ::env(SYNTH_DIR) $result_dir
  read_constraints 1
  set result_dir $flow_result_dir
}

# The view keeps the scan enable's arcs, which the functional constraints
# hold off, so that the level above can time the enable in shift mode.
unset_case_analysis [get_ports scan_en]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_parasitic_estimates

set spef [file join $result_dir $::env(VIEW_SOURCE).spef]
if {[file exists $spef]} {
  read_spef $spef
} elseif {[design_is_routed]} {
  extract_routed [file join $platform_dir rcx_patterns.rules]
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $view_name [file join $view_dir $view_name.lib]
