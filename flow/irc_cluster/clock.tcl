# ============================================================================
# clock.tcl : cluster clock tree and timing repair
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

restore_stage 3_place

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tiles' clock pins stay on the tree as sinks, whose own insertion delay
# comes from the tile's timing view. The store macros are hung on it later.
set macro_clocks [disconnect_macro_clocks $store_macro]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -max_skew $clock_max_skew
reconnect_macro_clocks $macro_clocks $macro_clock_buffer
detailed_placement

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
