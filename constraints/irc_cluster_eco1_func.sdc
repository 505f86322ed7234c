# ============================================================================
# irc_cluster_eco1_func.sdc : ECO cluster constraints, functional mode
# ============================================================================
# Units are ps and fF.

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ============================================================================
# Clocks
# ============================================================================

# Core clock
create_clock -name clk -period 869.5 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds the shift enable and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The x/b store macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ============================================================================
# Port environment
# ============================================================================

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ============================================================================
# Core clock interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Panel stream and result handshake in
set stream_inputs [get_ports {pnl_valid pnl_last pnl_data[*] res_ready}]
set_input_delay {*}$core -max 350 $stream_inputs
set_input_delay {*}$core -min 0   $stream_inputs

# Result stream and panel handshake out
set stream_outputs [get_ports {pnl_ready res_valid res_last res_data[*] res_keep[*]}]
set_output_delay {*}$core -max 390 $stream_outputs
set_output_delay {*}$core -min 0   $stream_outputs

# Scan ports of the tiles and the core chains
set core_scan_in  {scan_en test_mode}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max 350 [get_ports $core_scan_in]
set_input_delay  {*}$core -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core -max 390 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0   [get_ports $core_scan_out]

# ============================================================================
# Ring clock interfaces
# ============================================================================

set ring [at_mean_arrival ring_clk]

# Configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_sof ring_in_data[*]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0    $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_sof ring_out_data[*]}]
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# Ring scan chain
set_input_delay  {*}$ring -max 350 [get_ports {scan_in[35]}]
set_input_delay  {*}$ring -min 0   [get_ports {scan_in[35]}]
set_output_delay {*}$ring -max 390 [get_ports {scan_out[35]}]
set_output_delay {*}$ring -min 0   [get_ports {scan_out[35]}]

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# The ring handshake, its held descriptor and read data, and the core reset
# status cross between clk and ring_clk through two-flop synchronizers, so
# each path is bounded to one core period instead of being timed.
set_max_delay -ignore_clock_latency 869.5 -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold is meaningless between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound for the ring to core direction.
set_max_delay -ignore_clock_latency 869.5 -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold is meaningless between the asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The raw resets assert asynchronously at the reset synchronizers, so their
# pins are bounded to one core period instead of taking a port budget.
set_max_delay -ignore_clock_latency 869.5 -from [get_ports {rst_n ring_rst_n}]
# The reset pins have no launch clock, so no hold check applies to them.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
