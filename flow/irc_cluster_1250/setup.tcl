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
}
