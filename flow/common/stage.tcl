# ============================================================================
# stage.tcl : saving and restoring flow stages
# ============================================================================

# A stage leaves a database for the next one, and a DEF for pictures, the
# early sign-off run and the other tools.
proc save_stage {name} {
  global result_dir
  write_db  [file join $result_dir $name.odb]
  write_def [file join $result_dir $name.def]
  write_sdc [file join $result_dir $name.sdc]
}

proc restore_stage {name {clock_tree_built 0}} {
  global result_dir
  read_libraries
  read_db [file join $result_dir $name.odb]
  set ::clock_tree_built $clock_tree_built
  read_constraints
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  apply_design_settings
}

proc write_netlist {name} {
  global result_dir
  write_verilog [file join $result_dir $name.v]
  write_verilog -include_pwr_gnd [file join $result_dir $name.pg.v]
}
