# ============================================================================
# reset_ports.tcl : reset pin to port handshake delays
# ============================================================================
set flow_corners ss
source [file join [file dirname [info script]] .. .. flow irc_cluster setup.tcl]

read_libraries
read_db $::env(RESET_PORTS_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The synchronizers' clear arcs carry a reset's assertion to the gated ports.
# The timer leaves such arcs out of its search by default, so they are let in
# here, with test_mode low as in func mode.
set sta_preset_clear_arcs_enabled 1
read_spef $::env(RESET_PORTS_SPEF)

set status 0
foreach {from to} {rst_n pnl_ready rst_n res_valid ring_rst_n ring_out_valid} {
  set ends [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay max]
  if {[llength $ends] == 0} {
    puts "RESET_PORT $from $to no path"
    set status 1
    continue
  }
  set end [lindex $ends 0]
  puts [format "RESET_PORT %s %s %.1f ps at SS" $from $to [sta::time_sta_ui [$end data_arrival_time]]]
}
if {$status} {
  puts "CHECK reset_ports FAIL no-path 0"
  exit 1
}
puts "CHECK reset_ports PASS 0 0"
