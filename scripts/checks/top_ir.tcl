# ============================================================================
# top_ir.tcl : static drop of the cluster's grid with each tile's current
#              spread along its supply pins
# ============================================================================
# openroad -exit -no_init -threads N scripts/checks/top_ir.tcl, with
#   PLATFORM_DIR   run-time platform copy (technology, cell and SRAM LEFs,
#                  setRC.tcl)
#   CHECK_DEF      the cluster's routed DEF
#   TILE_LEF       the tile's abstract
#   POWER_TSV      each instance's power in watts (instance, cell, ...,
#                  total_w), as the sign-off power check writes it
#   MACRO_MW       "MASTER=mW ..." added to each instance of a master
#                  (the specification's SRAM figures, the tile's own power)
#   SOURCES_TOML   the feed points (signoff/irc_cluster.bumps.toml)
#   SPLIT_UM       length of the pieces that each tile supply pin is cut into
#                  before the analysis; 0 leaves the pins whole
#   OUT_DIR        folder for the voltage and current files
#   VOLTS          supply, LIMIT_PCT the top's share of the drop limit
#
# The drop analysis draws a block's current at the centre of each of its
# supply pin shapes. A tile's supply pins are M6 straps across its whole
# width, so its 217 mA would enter the top at 46 points, one in the middle of
# each strap. Inside the tile the current leaves the straps through a via
# stack every 5.4 um, so this check cuts each strap into pieces of SPLIT_UM
# and the analysis draws the tile's current evenly along the strap. Nothing
# else differs from the drop analysis of the whole grid: every top cell and
# macro draws its own power, and each rail is fed only at the bumps.

set check_name top_ir

proc cannot_run {message} {
  global check_name
  puts "error: $message"
  puts "CHECK $check_name FAIL cannot-run 0"
  exit 1
}

if {![info exists checks_sourced]} {
  set checks_sourced 1
  if {[catch {source [info script]} message]} {
    cannot_run $message
  }
  exit 1
}

foreach name {PLATFORM_DIR CHECK_DEF TILE_LEF POWER_TSV MACRO_MW SOURCES_TOML SPLIT_UM OUT_DIR VOLTS LIMIT_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
foreach name {CHECK_DEF TILE_LEF POWER_TSV SOURCES_TOML} {
  if {![file readable $::env($name)]} {
    cannot_run "$::env($name) cannot be read"
  }
}
set platform $::env(PLATFORM_DIR)
set split_um $::env(SPLIT_UM)
set volts    $::env(VOLTS)
set limit    $::env(LIMIT_PCT)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir

# ============================================================================
# Tile abstract with its supply pins cut into pieces
# ============================================================================
# Each RECT of a VDD or VSS pin that is longer than SPLIT_UM becomes abutting
# RECTs of at most that length, covering the same metal.
proc split_supply_pins {source target split} {
  set in [open $source]
  set out [open $target w]
  set supply_pin ""
  set pieces 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set supply_pin [expr {$pin in {VDD VSS} ? $pin : ""}]
    } elseif {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
      set supply_pin ""
    }
    if {$supply_pin ne "" && $split > 0 &&
        [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set horizontal [expr {($x1 - $x0) >= ($y1 - $y0)}]
      set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
      set count [expr {max(1, int(ceil($length / $split)))}]
      set step [expr {$length / $count}]
      for {set i 0} {$i < $count} {incr i} {
        if {$horizontal} {
          set a [expr {$x0 + $i * $step}]
          set b [expr {$i == $count - 1 ? $x1 : $x0 + ($i + 1) * $step}]
          puts $out [format "%sRECT %.4f %s %.4f %s ;" $indent $a $y0 $b $y1]
        } else {
          set a [expr {$y0 + $i * $step}]
          set b [expr {$i == $count - 1 ? $y1 : $y0 + ($i + 1) * $step}]
          puts $out [format "%sRECT %s %.4f %s %.4f ;" $indent $x0 $a $x1 $b]
        }
        incr pieces
      }
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  return $pieces
}

set tile_lef [file join $out_dir irc_tile_split.lef]
set pieces [split_supply_pins $::env(TILE_LEF) $tile_lef $split_um]
puts "tile supply pin shapes: $pieces (pieces of at most $split_um um; 0 keeps them whole)"

# ============================================================================
# Layout
# ============================================================================
read_lef [lindex [glob $platform/lef/asap7_tech_*.lef] 0]
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
foreach lef [lsort [glob $platform/lef/fakeram*.lef]] {
  read_lef $lef
}
read_lef $tile_lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ============================================================================
# Resistances
# ============================================================================
# The platform gives each routing layer's resistance per um at its minimum
# width and each via's resistance per cut (setRC.tcl, in kilo-ohms). The
# analysis takes ohms per square, so each layer's figure is multiplied by its
# minimum width. M8 and M9 have no figure there; they are drawn to the same
# minimum width and pitch as M7 and take its sheet resistance.
set rc_file [file join $platform setRC.tcl]
if {![file readable $rc_file]} {
  cannot_run "$rc_file cannot be read"
}
set per_um [dict create]
set per_cut [dict create]
set rc [open $rc_file]
while {[gets $rc line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    dict set per_um $layer [expr {$kohm * 1000.0}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    dict set per_cut $via [expr {$kohm * 1000.0}]
  }
}
close $rc
set dbu [$tech getDbUnitsPerMicron]
set sheet [dict create]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $per_um $layer]} {
    cannot_run "setRC.tcl gives no resistance for $layer"
  }
  set width_um [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  dict set sheet $layer [expr {[dict get $per_um $layer] * $width_um}]
}
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $per_cut $via]} {
    cannot_run "setRC.tcl gives no resistance for $via"
  }
  [$tech findLayer $via] setResistance [dict get $per_cut $via]
}
puts [format "sheet resistance (ohm/sq): %s" [join [lmap {l r} $sheet {format "%s %.3f" $l $r}] ", "]]

# ============================================================================
# Instance power
# ============================================================================
set extra_mw [dict create]
foreach entry $::env(MACRO_MW) {
  if {![regexp {^([^=]+)=([0-9.eE+-]+)$} $entry -> master mw]} {
    cannot_run "MACRO_MW entry '$entry' is not MASTER=mW"
  }
  dict set extra_mw $master $mw
}

set tsv [open $::env(POWER_TSV)]
gets $tsv header
set columns [split $header "\t"]
set name_column  [lsearch -exact $columns instance]
set total_column [lsearch -exact $columns total_w]
if {$name_column < 0 || $total_column < 0} {
  cannot_run "$::env(POWER_TSV) has no instance or total_w column"
}
set listed [dict create]
while {[gets $tsv line] >= 0} {
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  dict set listed [lindex $fields $name_column] [lindex $fields $total_column]
}
close $tsv

set total_w 0.0
set unlisted 0
set added_masters [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $listed $name]} {
    set watts [dict get $listed $name]
  } else {
    set watts 0.0
    if {![[$inst getMaster] isFiller] && [$inst getITerms] ne "" && ![string match TAPCELL* $master]} {
      incr unlisted
    }
  }
  if {[dict exists $extra_mw $master]} {
    set watts [expr {$watts + [dict get $extra_mw $master] / 1000.0}]
    dict incr added_masters $master
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total_w [expr {$total_w + $watts}]
}
dict for {master mw} $extra_mw {
  if {![dict exists $added_masters $master]} {
    cannot_run "MACRO_MW names $master, which the layout does not hold"
  }
}
puts [format "power: %.2f mW over %d instances (%s)" [expr {$total_w * 1000.0}] [llength [$block getInsts]] \
  [join [lmap {m n} $added_masters {format "%d x %s with %s mW" $n $m [dict get $extra_mw $m]}] ", "]]
if {$unlisted > 0} {
  puts "note: $unlisted instances with pins have no power in $::env(POWER_TSV) and draw none"
}

# ============================================================================
# Feed points
# ============================================================================
# The feed points replace the supply ports' shapes: each port's old shapes
# stay as wires, and each net gets one port with a 1.6 um square at every
# feed point, on the layer that the point names.
proc read_sources {path} {
  set sources [dict create]
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*sources\.(\S+)\s*=\s*\[(.*)\]\s*$} $line -> net body]} {
      set points {}
      foreach {all layer x y} [regexp -all -inline {\[\s*"([^"]+)"\s*,\s*([0-9.eE+-]+)\s*,\s*([0-9.eE+-]+)\s*\]} $body] {
        lappend points [list $layer $x $y]
      }
      dict set sources $net $points
    }
  }
  close $in
  return $sources
}

set sources [read_sources $::env(SOURCES_TOML)]
set half [expr {round(0.8 * $dbu)}]
foreach net_name {VDD VSS} {
  if {![dict exists $sources $net_name] || [llength [dict get $sources $net_name]] == 0} {
    cannot_run "$::env(SOURCES_TOML) has no feed points for $net_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL" || $net eq ""} {
    cannot_run "the layout has no net $net_name"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_feed]
  }
  set pin [odb::dbBPin_create $port]
  foreach point [dict get $sources $net_name] {
    lassign $point layer x y
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
      [expr {$cx + $half}] [expr {$cy + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "$net_name: [llength [dict get $sources $net_name]] feed points"
}

# ============================================================================
# Analysis
# ============================================================================
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

set failures 0
set worst_pct 0.0
foreach net_name {VDD VSS} {
  set voltage_file [file join $out_dir $net_name.voltage.csv]
  file delete $voltage_file
  analyze_power_grid -net $net_name -voltage_file $voltage_file -enable_em \
    -em_outfile [file join $out_dir $net_name.current.csv]
  if {![file readable $voltage_file]} {
    cannot_run "the analysis of $net_name wrote no voltages"
  }
  set in [open $voltage_file]
  gets $in header
  set worst_mv -1.0
  set worst_at ""
  set rows 0
  while {[gets $in line] >= 0} {
    set fields [split $line ","]
    if {[llength $fields] < 6} {
      close $in
      cannot_run "unreadable line in $voltage_file: $line"
    }
    set v [lindex $fields 5]
    set drop_mv [expr {$net_name eq "VDD" ? ($volts - $v) * 1000.0 : $v * 1000.0}]
    if {$drop_mv > $worst_mv} {
      set worst_mv $drop_mv
      set worst_at [format "%s (%s, %s)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
    incr rows
  }
  close $in
  if {$rows == 0} {
    cannot_run "$voltage_file holds no instance"
  }
  set pct [expr {$worst_mv / ($volts * 1000.0) * 100.0}]
  set verdict [expr {$pct <= $limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    incr failures
  }
  set worst_pct [expr {max($worst_pct, $pct)}]
  puts [format "  %-30s %-5s %9.3f%% %9.3f%%  %.2f mV at %s" drop_$net_name $verdict $pct $limit $worst_mv $worst_at]
}

set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts [format "CHECK %s %s %.3f %.3f" $check_name $verdict $worst_pct $limit]
exit [expr {$failures == 0 ? 0 : 1}]
