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

read_libraries
read_db [file join $result_dir $::env(VIEW_SOURCE).odb]

if {$::env(VIEW_CORNER) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $level.lef]
  exit
}

# A view made before routing still has an ideal clock
set ::clock_tree_built [expr {$::env(VIEW_SOURCE) ni {2_floorplan 3_place}}]
read_constraints 1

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

write_timing_model -library_name ${level}_$::env(VIEW_CORNER) \
  [file join $view_dir ${level}_$::env(VIEW_CORNER).lib]
