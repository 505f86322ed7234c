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

# Nets that a metal-only fix rewires stay on the layers that it may change:
# the QN nets of the count registers, the busy register's tree, and the
# inputs of the two gate levels before the response registers, which hold
# the ID value and its select.
if {[info exists fix_tap_layers]} {
  set block [ord::get_db_block]
  set tap_nets [dict create]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $fix_tap_registers [$inst getName]]} {
      dict set tap_nets [[[$inst findITerm QN] getNet] getName] 1
      incr count
    }
  }
  if {$count != 32} {
    error "found $count count registers, expected 32"
  }
  set tree [list [[[$block findInst $fix_busy_register] findITerm QN] getNet]]
  while {[llength $tree] > 0} {
    set net [lindex $tree 0]
    set tree [lrange $tree 1 end]
    dict set tap_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend tree [[$inst findITerm Y] getNet]
      }
    }
  }
  set level {}
  foreach inst [$block getInsts] {
    if {[regexp $fix_response_registers [$inst getName]]} {
      lappend level [[$inst findITerm D] getNet]
    }
  }
  foreach step {1 2} {
    set inputs {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach input [[$iterm getInst] getITerms] {
          set source [$input getNet]
          if {[$input isInputSignal] && $source ne "NULL" && [$source getSigType] eq "SIGNAL" &&
              [llength [$source getITerms]] <= $fix_fanout_limit} {
            dict set tap_nets [$source getName] 1
            lappend inputs $source
          }
        }
      }
    }
    set level $inputs
  }
  puts "fix nets on $fix_tap_layers: [dict size $tap_nets]"
  keep_nets_on_layers $fix_tap_layers [dict keys $tap_nets]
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
