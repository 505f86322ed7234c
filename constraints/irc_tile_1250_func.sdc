# ============================================================================
# irc_tile_1250_func.sdc : tile constraints, functional mode
# ============================================================================
# Units are ps and fF.

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ============================================================================
# Clock
# ============================================================================

set period 800.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds the shift enable off.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ============================================================================
# Port environment
# ============================================================================

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ============================================================================
# Tile ports
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The top owns 60% of the period on each side of a tile port register.
set outside [expr {0.6 * $period}]

# The 40 ps minimum covers the skew between the top's registers and the tile's.
set_input_delay  {*}$core -max $outside [all_inputs -no_clocks]
set_input_delay  {*}$core -min 40       [all_inputs -no_clocks]
set_output_delay {*}$core -max $outside [all_outputs]
set_output_delay {*}$core -min 0        [all_outputs]
