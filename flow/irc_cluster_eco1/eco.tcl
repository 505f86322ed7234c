# ============================================================================
# eco.tcl : functional ECO on the released routed cluster
# ============================================================================
set flow_corners {ss tt ff}
source [file join [file dirname [info script]] .. irc_cluster setup.tcl]
source [file join $flow_dir irc_cluster_eco1 patch_procs.tcl]

# ----------------------------------------------------------------------------
# Released database
# ----------------------------------------------------------------------------
read_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
apply_design_settings
set_test_ports
# The port handshakes are gated with the resets, whose bypass paths reach
# them here with test_mode held at 1. Sign-off times these three pairs in
# neither mode, so repair leaves them alone as well.
set_false_path -from [get_ports rst_n] -to [get_ports {pnl_ready res_valid}]
set_false_path -from [get_ports ring_rst_n] -to [get_ports ring_out_valid]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set rules [file join $platform_dir rcx_patterns.rules]

# Fill comes out, so that the new cells find free sites, and goes back at the end
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------
# The patch removes the gates that the change leaves without loads, copies
# the patched synthesis' cones of the changed registers in, and adds the new
# registers.
source $::env(ECO_PATCH)
remove_empty_nets
buffer_split_ports

# New registers take the clock of a released register beside them. Where
# several share one leaf, a copy of that leaf's buffer drives them, so the
# released leaf keeps its load and the new ones see the same insertion.
clock_new_registers $eco_clock_share
stitch_new_registers
hold_released_cells

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
seed_new_cell_locations
detailed_placement
check_placement
report_new_cell_moves

# ----------------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------------
# Repair waits for extracted parasitics. On global-route estimates the
# released paths read differently from their routed selves, and repair there
# padded about 1,600 of them that sign-off had passed.
release_changed_wires
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route and repair on extracted parasitics
# ----------------------------------------------------------------------------
detailed_route -output_drc [file join $report_dir eco_route_drc.rpt] -verbose 0
set before [instance_names]
repair_routed $rules $eco_hold_margin
collect_repair_cells $before

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------
filler_placement $fill_masters
global_connect
check_placement
check_routed_wires
drt::check_drc -output_file [file join $report_dir 6_final_drc.rpt]
release_released_cells
report_patch_summary [file join $report_dir eco_summary.txt]

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
save_stage 6_final
write_netlist 6_final
extract_routed $rules
write_spef [file join $result_dir 6_final.spef]
report_stage 6_final
