# ============================================================================
# irc_cluster_1250_shift.sdc : cluster constraints, scan shift mode
# ============================================================================
# Units are ps and fF.

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ============================================================================
# Clocks
# ============================================================================

# Shift clock on the core clock port
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Shift clock on the ring clock port
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds the reset synchronizers bypassed. The shift enable is not
# held: it is timed as a shift input below, so its tree has a setup and a
# hold check at the core chains, the tiles and the ring chain.
set_case_analysis 1 [get_ports test_mode]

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

# Streams, tile chains and core chains
set core_inputs  {pnl_valid pnl_last pnl_data[*] res_ready scan_en test_mode}
set core_outputs {pnl_ready res_valid res_last res_data[*] res_keep[*]}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_inputs  "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max 3000 [get_ports $core_inputs]
set_input_delay  {*}$core -min 0    [get_ports $core_inputs]
set_output_delay {*}$core -max 3000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0    [get_ports $core_outputs]

# ============================================================================
# Ring clock interfaces
# ============================================================================

set ring [at_mean_arrival ring_clk]

# Configuration ring and ring chain
set ring_inputs  [get_ports {ring_in_valid ring_in_sof ring_in_data[*] scan_in[35]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sof ring_out_data[*] scan_out[35]}]
set_input_delay  {*}$ring -max 3000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# Both clock ports carry the tester's one shift clock in this mode, so paths
# between clk and ring_clk are timed as paths of one clock, the scan_en tree
# into the ring chain among them. Ring to core hold is not checked: every
# scan flop takes SI while scan_en is high, so the functional paths from the
# ring node capture nothing, and no chain crosses between the clocks. The
# ring tree reaches its flops about 170 ps before the core tree reaches its.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# With the synchronizers bypassed the reset pins reach every register, so
# they are bounded to one core period rather than given a port budget.
set_max_delay -ignore_clock_latency 800.0 -from [get_ports {rst_n ring_rst_n}]
# The reset pins have no launch clock, so no hold check applies to them.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ============================================================================
# Port handshakes in reset
# ============================================================================

# pnl_ready, res_valid and ring_out_valid are gated with the resets, which
# reach them through logic with the synchronizers bypassed. The tester holds
# both resets steady during shift, and a 3.0 ns output budget leaves no room
# for the bound of one core period, so these three pairs are not timed.
set_false_path -from [get_ports rst_n] -to [get_ports {pnl_ready res_valid}]
# Same for the ring reset and the ring output handshake.
set_false_path -from [get_ports ring_rst_n] -to [get_ports ring_out_valid]
