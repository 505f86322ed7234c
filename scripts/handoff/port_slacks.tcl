# ============================================================================
# port_slacks.tcl : worst setup and hold slack of every port
# ============================================================================
proc fail {message} {
  puts stderr "port_slacks: $message"
  exit 1
}

set level  $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set output $::env(HANDOFF_SLACKS)

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Kit cells as the flow reads them, then the macro and block views, whose
# units differ
array set corner_tag {ss SS ff FF tt TT}
if {![info exists corner_tag($corner)]} {
  fail "unknown corner $corner"
}
set liberty_files {}
foreach tag {L R SL} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set matches [lsort [glob -nocomplain \
      $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${tag}VT_$corner_tag($corner)_nldm_*.lib*]]
    if {![llength $matches]} {
      fail "no $family ${tag}VT $corner Liberty under $::env(PLATFORM_DIR)"
    }
    lappend liberty_files [lindex $matches 0]
  }
}
foreach file $::env(HANDOFF_LIBERTY) {
  if {![file exists $file]} {
    fail "no Liberty file $file"
  }
  lappend liberty_files $file
}
foreach file $liberty_files {
  read_liberty $file
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------
# With LEF views the session knows the macros, as sign-off's does, and the
# helper of the working SDC leaves them out of the mean clock arrival.
if {[info exists ::env(HANDOFF_LEFS)] && $::env(HANDOFF_LEFS) ne ""} {
  foreach file $::env(HANDOFF_LEFS) {
    if {![file exists $file]} {
      fail "no LEF file $file"
    }
    read_lef $file
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# Only fill, decap and tap cells, which have no pins, may lack a timing view.
foreach instance [get_cells *] {
  if {[get_property $instance liberty_cell] in {"" NULL} && [llength [get_pins -quiet -of_objects $instance]]} {
    fail "[get_full_name $instance] ([get_property $instance ref_name]) has no Liberty cell"
  }
}
read_spef $::env(HANDOFF_SPEF)

if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  fail "the session's time unit is not 1 ps"
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Recovery, removal and clock gating checks count, as in sign-off.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The helper times the design while the working SDC is read, and the
# incremental update after that leaves another slack on a port held by case
# analysis (scan_en in func mode) than a full update gives. Every file is
# therefore timed afresh.
sta::delays_invalid

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
proc slack_text {value} {
  if {$value >= 1e20} {
    return inf
  }
  if {$value <= -1e20} {
    return -inf
  }
  format %.4f $value
}

set ports [concat [all_inputs] [all_outputs]]
if {![llength $ports]} {
  fail "$level has no ports"
}

set record [open $output.tmp w]
puts $record [join {port direction setup_ps hold_ps} "\t"]
foreach port $ports {
  puts $record [join [list [get_full_name $port] [get_property $port direction] \
    [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]] "\t"]
}
puts $record "end\t[llength $ports]"
close $record
file rename -force $output.tmp $output
puts "PORT_SLACKS $level $corner [llength $ports] ports, $::env(HANDOFF_SDC), written to $output"
