# ============================================================================
# eq_netlist.tcl : netlist of a layout stage database
# ============================================================================

read_db $::env(EQ_STAGE_DB)
write_verilog $::env(EQ_STAGE_NETLIST)
