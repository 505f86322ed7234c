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

# Input port buffers stay as placed and sized: repair may otherwise remove
# one and leave the port driving logic directly.
proc keep_port_buffers {} {
  set kept {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend kept [$inst getName]
      }
    }
  }
  if {[llength $kept] > 0} {
    set_dont_touch [get_cells $kept]
  }
  puts "Ports: [llength $kept] input buffers kept"
}
