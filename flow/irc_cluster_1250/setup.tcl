# ============================================================================
# setup.tcl : cluster settings of the 1.25 GHz grade
# ============================================================================
# Sourced last by the cluster's setup, over the released settings. The
# outline follows from the tile's, which the grade keeps.

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The grade's tiles put their scan outputs at the east end of the port edge,
# so those of tiles 1 and 3 stand a few um from the east edge. Each still
# gets a buffer at the cluster port, as every tile output does.
set scan_output_chain_tiles {0 1 2 3}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups on a 20 um grid over the band, so that a top register has a group
# within about 15 um. The four groups nearest the ring node clock their flop
# from ring_clk. All are LVT.
set spare_pitch        20.0
set spare_edge         8.0
set spare_clearance    2.0
set spare_group_width  5.4
set spare_ring_groups  4
set spare_tie_cell     TIELOx1_ASAP7_75t_L
set spare_cells {
  {INVx2_ASAP7_75t_L     inv2}
  {INVx4_ASAP7_75t_L     inv4}
  {BUFx2_ASAP7_75t_L     buf2}
  {BUFx4_ASAP7_75t_L     buf4}
  {NAND2xp5_ASAP7_75t_L  nand2}
  {NOR2xp33_ASAP7_75t_L  nor2}
  {OR2x2_ASAP7_75t_L     or2}
  {XOR2xp5_ASAP7_75t_L   xor2}
  {AO21x1_ASAP7_75t_L    ao21}
  {OA21x2_ASAP7_75t_L    oa21}
  {NAND4xp25_ASAP7_75t_L nand4}
  {NOR4xp25_ASAP7_75t_L  nor4}
  {SDFHx1_ASAP7_75t_L    flop}
}

# ----------------------------------------------------------------------------
# Nets of the metal-only fix
# ----------------------------------------------------------------------------
# The fix taps the QN nets of the CYCLES count registers, gates the busy
# register's enable of the counter and adds the ID bit before the response
# registers. Every net that it changes must lie below V4, which stays frozen
# with the layers above, so the base routes those nets on M2 to M4 alone.
set fix_tap_layers         M2-M4
set fix_tap_registers      {^u_ring\.u_regs\.cycles\\?\[[0-9]+\\?\]}
set fix_busy_register      {u_ctrl.busy$_SDFFE_PP0P_}
set fix_response_registers {^u_ring\.u_node\.response_data_q\\?\[[0-9]+\\?\]}
set fix_fanout_limit       16

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------
# The clock gate of the update adders gets a delay line at its clock pin, so
# that its registers clock with the rest of the top, and the tap's delay line
# is stepped by the gain read at the registers.
set gate_delay_buffer      BUFx4_ASAP7_75t_L
set tap_delay_by_registers 1

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
# The port handshakes are gated with the resets, whose bypass paths reach
# them in the flow with test_mode held at 1. Sign-off times these three
# pairs in neither mode, so repair leaves them alone as well.
if {[info commands set_released_test_ports] eq ""} {
  rename set_test_ports set_released_test_ports
}
proc set_test_ports {} {
  set_released_test_ports
  set_false_path -from [get_ports rst_n] -to [get_ports {pnl_ready res_valid}]
  set_false_path -from [get_ports ring_rst_n] -to [get_ports ring_out_valid]
  if {[info exists ::fix_reserve]} {
    reserve_fix_paths
  }
}

# ----------------------------------------------------------------------------
# Room for the metal-only fix
# ----------------------------------------------------------------------------
# The fix puts its detect of an all-ones count (about 140 ps at SS) in front
# of the counter's carry input, where busy enters in the base. The base's
# repair therefore meets the paths from busy into the count registers with
# fix_reserve more in hand. The fix stage drops the reserve, and sign-off and
# the views time these paths to the period.
set fix_reserve 160

proc reserve_fix_paths {} {
  set busy [get_cells {u_ctrl.busy*}]
  set count [get_pins {u_ring.u_regs.cycles*/D}]
  if {[llength $busy] != 1 || [llength $count] != 32} {
    error "fix reserve: [llength $busy] busy registers and [llength $count] count inputs"
  }
  set_max_delay [expr {[get_property [get_clocks clk] period] - $::fix_reserve}] -from $busy -to $count
}
