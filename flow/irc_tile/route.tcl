# ============================================================================
# route.tcl : tile global and detailed routing
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

restore_stage 4_cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# ----------------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------------
global_route -congestion_report_file [file join $report_dir 5_route_congestion.rpt]
estimate_parasitics -global_routing
repair_design_with_scan_enable
repair_setup $setup_margin $setup_repair_failing_only
repair_missed_hold $hold_margin
detailed_placement
check_placement
global_route

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
detailed_route -output_drc [file join $report_dir 5_route_drc.rpt] -verbose 0
check_routed_wires

report_stage 5_route
save_stage 5_route
