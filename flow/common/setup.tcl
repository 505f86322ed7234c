# ============================================================================
# setup.tcl : platform, corners, libraries and design loading
# ============================================================================

# ----------------------------------------------------------------------------
# Run environment
# ----------------------------------------------------------------------------
set flow_dir     [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [file normalize $::env(PLATFORM_DIR)]
set result_dir   [file normalize $::env(RESULT_DIR)]
set level        $::env(LEVEL)
set report_dir   [file join $result_dir reports]
file mkdir $report_dir

set_thread_count $::env(THREADS)

# Layout tool commands beyond OpenROAD's
source $::env(PNR_HOOKS)

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
set site_name      asap7sc7p5t
set tap_master     TAPCELL_ASAP7_75t_R
set threshold_tags {L R SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set fill_masters   {}
foreach tag $threshold_tags {
  lappend fill_masters FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag \
    DECAPx1_ASAP7_75t_$tag DECAPx2_ASAP7_75t_$tag DECAPx4_ASAP7_75t_$tag \
    DECAPx6_ASAP7_75t_$tag DECAPx10_ASAP7_75t_$tag
}

set tech_lef [lindex [glob $platform_dir/lef/asap7_tech_*.lef] 0]
set cell_lefs {}
foreach tag $threshold_tags {
  lappend cell_lefs [lindex [glob $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_*.lef] 0]
}

# Flow corners map to the kit's SS, FF and TT Liberty
array set corner_tag {ss SS ff FF tt TT}
if {![info exists flow_corners]} {
  set flow_corners {ss ff}
  if {[info exists ::env(CORNERS)]} {
    set flow_corners $::env(CORNERS)
  }
}

proc corner_liberty {corner} {
  global platform_dir corner_tag threshold_tags
  set files {}
  foreach tag $threshold_tags {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set matches [lsort [glob -nocomplain \
        $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${tag}VT_$corner_tag($corner)_nldm_*.lib*]]
      if {[llength $matches] == 0} {
        error "no $family ${tag}VT $corner Liberty under $platform_dir"
      }
      lappend files [lindex $matches 0]
    }
  }
  return $files
}

# ----------------------------------------------------------------------------
# Macros of the level
# ----------------------------------------------------------------------------
# Each entry is {lef {liberty per corner}}; a level script appends its own.
set macro_views {}
proc add_macro_view {lef liberty_by_corner} {
  global macro_views
  lappend macro_views [list $lef $liberty_by_corner]
}

proc kit_macro {name} {
  global platform_dir
  set liberty [file join $platform_dir lib NLDM $name.lib]
  add_macro_view [file join $platform_dir lef $name.lef] \
    [dict create ss $liberty ff $liberty tt $liberty]
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
proc read_libraries {} {
  global flow_corners macro_views
  if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
  }
  foreach corner $flow_corners {
    set files [corner_liberty $corner]
    foreach view $macro_views {
      lappend files [dict get [lindex $view 1] $corner]
    }
    foreach file $files {
      if {[llength $flow_corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc read_physical {} {
  global tech_lef cell_lefs macro_views
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach view $macro_views {
    read_lef [lindex $view 0]
  }
}

# The SDC is read as written, except that a timing view gets no driving cell
# on its inputs, because write_timing_model would fold it into every arc.
proc read_constraints {{drop_driving_cells 0}} {
  global level result_dir
  set sdc $::env(SYNTH_DIR)/$level.sdc
  if {$drop_driving_cells} {
    set source [open $sdc]
    set lines [split [read $source] "\n"]
    close $source
    set sdc [file join $result_dir $level.no_driving_cell.sdc]
    set copy [open $sdc w]
    foreach line $lines {
      if {![regexp {^\s*set_driving_cell\y} $line]} {
        puts $copy $line
      }
    }
    close $copy
  }
  read_sdc $sdc
}

proc set_parasitic_estimates {} {
  global platform_dir
  source [file join $platform_dir setRC.tcl]

  # Clock wires run on M5 and above, not at the platform's averaged value
  set_wire_rc -clock -layer M5
}

proc apply_design_settings {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
  set_parasitic_estimates
}

proc load_netlist {netlist} {
  global level
  read_libraries
  read_physical
  read_verilog $netlist
  link_design $level
  set ::clock_tree_built 0
  read_constraints
  apply_design_settings
}
