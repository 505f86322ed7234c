# ============================================================================
# route.tcl : cluster global and detailed routing
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

restore_stage 4_cts 1
set_test_ports
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Layer ranges of the clock trunk and the scan port chains are given again,
# because the database does not keep them.
set trunk_nets {}
set port_chain_nets {}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {$name eq "clk" || [regexp {^clk_(trunk|west|east)_[0-9]+_out$} $name]} {
    lappend trunk_nets $name
  } elseif {[regexp {^scan_(in|out)[0-9]+_buf_([0-9]+_out|source)$} $name]} {
    lappend port_chain_nets $name
  }
}
keep_nets_on_layers $trunk_layers $trunk_nets
keep_nets_on_layers $long_net_layers $port_chain_nets

# Nets that a metal-only fix taps stay on the layers that it may change
if {[info exists fix_tap_layers]} {
  set tap_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $fix_tap_registers [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm QN]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend tap_nets [[$iterm getNet] getName]
    }
  }
  if {[llength $tap_nets] != 32} {
    error "found [llength $tap_nets] count register QN nets, expected 32"
  }
  keep_nets_on_layers $fix_tap_layers $tap_nets
}

# ----------------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------------
global_route -congestion_report_file [file join $report_dir 5_route_congestion.rpt]
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
