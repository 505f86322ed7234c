# ============================================================================
# path_classes.tcl : worst setup endpoints of a stage, by path class
# ============================================================================
# Environment as for a flow stage, with CLASS_STAGE (a saved stage) and
# CLASS_TSV (output). Each line holds slack (ps), startpoint and endpoint of
# the worst path into one endpoint, at SS.
set flow_corners ss
source [file join [file dirname [info script]] .. flow $::env(LEVEL) setup.tcl]

set stage $::env(CLASS_STAGE)
read_libraries
read_db [file join $result_dir $stage.odb]

set ::clock_tree_built [expr {$stage ni {2_floorplan 3_place}}]
read_constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_parasitic_estimates

set spef [file join $result_dir $stage.spef]
if {[file exists $spef]} {
  read_spef $spef
} elseif {[design_is_routed]} {
  extract_routed [file join $platform_dir rcx_patterns.rules]
} elseif {$stage eq "5_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set limit 40000
if {[info exists ::env(CLASS_PATHS)]} {
  set limit $::env(CLASS_PATHS)
}
set output [open $::env(CLASS_TSV) w]
puts $output "# slack_ps\tstartpoint\tendpoint"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $output [format "%.2f\t%s\t%s" [get_property $path slack] $start $end]
  incr count
}
close $output
puts "Path classes: $count endpoints of $stage written to $::env(CLASS_TSV)"
