# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

set level        [lindex $argv 0]
set file_list    [lindex $argv 1]
set platform_dir build/platform/asap7
set out_dir      build/$level/synth
if {[info exists env(SYNTH_OUT_DIR)]} {
    set out_dir $env(SYNTH_OUT_DIR)
}
file mkdir $out_dir

if {[info exists env(SYNTH_THREADS)]} {
    set_thread_count $env(SYNTH_THREADS)
} else {
    set_thread_count 8
}

# ============================================================================
# Libraries
# ============================================================================

# Slow corner, LVT first so that its ps and fF units set the run's units
set nldm_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $nldm_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]] 0]
    }
}

# Kit macros last, since their Liberty is in ns and pF. A hardened block among
# the design's macros stays a black box, whose pins synthesis times at 40% of
# the period for outputs and 60% for inputs, which is the tile's port budget.
set macros {}
if {[info exists env(SYNTH_MACROS)]} {
    foreach macro $env(SYNTH_MACROS) {
        if {[file exists $nldm_dir/$macro.lib]} {
            lappend macros $macro
        }
    }
}
foreach macro $macros {
    read_liberty $nldm_dir/$macro.lib
}

read_lef -tech [lindex [glob $platform_dir/lef/asap7_tech_*.lef] 0]
foreach tag {L R SL} {
    read_lef [lindex [glob $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_*.lef] 0]
}
foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
}
flow_source $platform_dir/setRC.tcl

# ============================================================================
# Cell choice
# ============================================================================

# Thin cells crowd the router, and DFFHQx4 has no scan twin. Scan flops and
# clock gates come only from the flow and the RTL wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
unset_dont_use ICGx1_ASAP7_75t_R

# Registers and latches in LVT only, for clock-to-output time at 1.15 GHz
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL
              DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# ============================================================================
# Registers
# ============================================================================

# Registers keep their RTL names and stored polarity, and constant or equal
# ones stay, so that sign-off can pair the netlist with the RTL bit by bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $env(SYNTH_RESETS)

# ============================================================================
# Design
# ============================================================================

# Simulation models of the macros stay out, because the Liberty cells stand in
set sources [list rtl/irc_pkg.sv]
set list_channel [open $file_list r]
foreach line [split [read $list_channel] "\n"] {
    set line [string trim $line]
    set module [file rootname [file tail $line]]
    if {$line ne "" && $line ne "rtl/irc_pkg.sv" && $module ni $macros} {
        lappend sources $line
    }
}
close $list_channel

set blackboxes {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
    set blackboxes $env(SYNTH_BLACKBOXES)
}
foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $level {*}$sources
link_design $level

set sdc_file constraints/${level}_func.sdc
if {[info exists env(SYNTH_SDC)]} {
    set sdc_file $env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

# ============================================================================
# Synthesis
# ============================================================================

set effort high
if {[info exists env(SYNTH_EFFORT)]} {
    set effort $env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out_dir/stages

write_netlist $out_dir/$level.v
write_register_record $out_dir/$level.registers.tsv

# ============================================================================
# Reports
# ============================================================================

report_results                      > $out_dir/results.txt
report_checks -path_count 20        > $out_dir/paths.txt
report_cell_usage                   > $out_dir/cell_usage.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

# Cell counts by kind; logic cells leave out macros, buffers and ties, as
# sign-off does
set counts [dict create total 0 registers 0 buffers 0 inverters 0 ties 0 macros 0 slvt 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts total
    if {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        dict incr counts registers
    } elseif {[regexp {^(BUF|HB)} $master]} {
        dict incr counts buffers
    } elseif {[regexp {^(INV|CKINV)} $master]} {
        dict incr counts inverters
    } elseif {[regexp {^TIE} $master]} {
        dict incr counts ties
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts slvt
    }
}
set standard_cells [expr {[dict get $counts total] - [dict get $counts macros]}]
set logic [expr {$standard_cells - [dict get $counts buffers] - [dict get $counts ties]}]
set slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, $standard_cells)}]

set summary [open $out_dir/cell_counts.txt w]
puts $summary [format "%-16s %s" level $level]
foreach key {total registers buffers inverters ties macros} {
    puts $summary [format "%-16s %d" $key [dict get $counts $key]]
}
puts $summary [format "%-16s %d" logic_cells $logic]
puts $summary [format "%-16s %.1f" slvt_percent $slvt_share]
puts $summary [format "%-16s %s" worst_slack_ps [worst_slack -max]]
puts $summary [format "%-16s %s" total_neg_ps [total_negative_slack -max]]
close $summary
