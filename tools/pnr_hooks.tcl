# ============================================================================
# pnr_hooks.tcl : layout tool commands beyond OpenROAD's
# ============================================================================
# The flow scripts call these procedures, so that only this file changes with
# the layout tool.

# Clock tree with a skew bound
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Setup repair, optionally of the cells on failing paths alone
proc repair_setup {margin {failing_paths_only 0}} {
  set options [list -setup -setup_margin $margin]
  if {$failing_paths_only} {
    lappend options -few_cells
  }
  repair_timing {*}$options
}

# Hold repair of the endpoints that miss the margin, without padding others
proc repair_missed_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repair of a routed design on parasitics extracted with the given rules
proc repair_routed {rules {hold_margin ""}} {
  set options [list -extract_args "-ext_model_file $rules"]
  if {$hold_margin ne ""} {
    lappend options -hold_margin $hold_margin -hold_args -hold_missed_only
  }
  repair_routed_timing {*}$options
}

# Parasitics of a routed design for timing
proc extract_routed {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Nets held to a layer range
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Routed wires checked for opens and stray shapes
proc check_routed_wires {} {
  check_wiring
}
