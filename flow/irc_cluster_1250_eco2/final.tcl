# ============================================================================
# final.tcl : fix layout checked, timed and saved
# ============================================================================
set flow_corners {ss tt ff}
source [file join [file dirname [info script]] .. irc_cluster setup.tcl]
unset -nocomplain fix_reserve

read_libraries
read_physical
read_def [file join $result_dir spliced.def]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
apply_design_settings
set_test_ports

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement
check_routed_wires
drt::check_drc -output_file [file join $report_dir 6_final_drc.rpt]
check_antennas -report_file [file join $report_dir 6_final_antenna.rpt]

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
save_stage 6_final
write_netlist 6_final
set rules [file join $platform_dir rcx_patterns.rules]
extract_routed $rules
write_spef [file join $result_dir 6_final.spef]
report_stage 6_final
