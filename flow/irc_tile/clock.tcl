# ============================================================================
# clock.tcl : tile clock tree and timing repair
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

restore_stage 3_place

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set macro_clocks [disconnect_macro_clocks $bank_macro]
build_clock_tree $clock_max_skew -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
hang_macro_clocks $macro_clocks [[$block findBTerm clk] getNet] $macro_clock_lead $macro_clock_choices
detailed_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design_with_scan_enable
repair_setup $setup_margin $setup_repair_failing_only
repair_missed_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
