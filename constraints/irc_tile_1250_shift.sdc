# ============================================================================
# irc_tile_1250_shift.sdc : tile constraints, scan shift mode
# ============================================================================
# Units are ps and fF.

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ============================================================================
# Clock
# ============================================================================

set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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

# Shift ports, the scan enable among them, get 3.0 ns outside and keep the
# 40 ps minimum of the tile. The enable is timed here rather than held, so
# its tree to every scan flop has a setup and a hold check.
set_input_delay  {*}$core -max 3000 [all_inputs -no_clocks]
set_input_delay  {*}$core -min 40   [all_inputs -no_clocks]
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0    [all_outputs]
