# ============================================================================
# reports.tcl : timing, area and threshold reports per stage
# ============================================================================

proc report_threshold_mix {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} {
      if {[string match TAPCELL* $master] || [string match FILLER* $master] ||
          [string match DECAP* $master]} {
        continue
      }
      dict incr counts $tag
      incr total
    }
  }
  puts "Threshold mix over $total standard cells"
  foreach tag {L R SL} {
    set share [expr {$total > 0 ? 100.0 * [dict get $counts $tag] / $total : 0.0}]
    puts [format "  %-4s %8d  %5.1f %%" ${tag}VT [dict get $counts $tag] $share]
  }
}

# Utilization counts standard cells, taps and macros over the core
proc report_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  puts [format "Core area        %10.1f um2" $core_area]
  puts [format "Standard cells   %10.1f um2  (%d cells, taps included)" $cell_area $cells]
  puts [format "Macros           %10.1f um2  (%d macros)" $macro_area $macros]
  puts [format "Utilization      %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

proc report_timing_summary {} {
  global flow_corners
  set setup_corner [lindex $flow_corners 0]
  puts "Setup (worst paths at $setup_corner)"
  report_wns
  report_tns
  report_checks -path_delay max -group_path_count 5 -corner $setup_corner \
    -fields {slew cap input_pins fanout} -digits 1
  if {[lsearch $flow_corners ff] >= 0} {
    puts "Hold (worst paths at ff)"
    report_wns -min
    report_tns -min
    report_checks -path_delay min -group_path_count 5 -corner ff -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc report_timing_totals {} {
  report_wns
  report_tns
  report_wns -min
  report_tns -min
}

proc report_stage {name} {
  global report_dir
  set file [file join $report_dir $name.rpt]
  tee -file $file -quiet {report_utilization}
  tee -file $file -append -quiet {report_threshold_mix}
  tee -file $file -append -quiet {report_design_area}
  tee -file $file -append -quiet {report_timing_summary}
  puts "Report written to $file"
  set summary [file join $report_dir $name.summary]
  tee -file $summary -quiet {report_utilization}
  tee -file $summary -append -quiet {report_timing_totals}
}
