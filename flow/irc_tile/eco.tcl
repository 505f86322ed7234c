# ============================================================================
# eco.tcl : tile repair after routing, fill and final views
# ============================================================================
# The typical corner joins the two of the earlier stages, because sign-off
# and the timing views judge hold there too.
set flow_corners {ss tt ff}
source [file join [file dirname [info script]] setup.tcl]

restore_stage 5_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
set rules [file join $platform_dir rcx_patterns.rules]
repair_routed $rules $hold_margin

# ----------------------------------------------------------------------------
# Input port hold at every corner
# ----------------------------------------------------------------------------
global_route -start_incremental
set padded [pad_input_hold [all_inputs -no_clocks] clk 40.0 $port_hold_target \
  $port_hold_cell $port_hold_delays $port_hold_setup_floor]
if {$padded > 0} {
  route_port_padding [list -output_drc [file join $report_dir 6_final_padding_drc.rpt] -verbose 0]
} else {
  global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------
filler_placement $fill_masters
global_connect
check_placement
check_routed_wires
drt::check_drc -output_file [file join $report_dir 6_final_drc.rpt]

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
save_stage 6_final
write_netlist 6_final
extract_routed $rules
write_spef [file join $result_dir 6_final.spef]
report_stage 6_final
