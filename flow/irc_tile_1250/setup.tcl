# ============================================================================
# setup.tcl : tile settings of the 1.25 GHz grade
# ============================================================================
# Sourced last by the tile's setup, over the released settings.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The grade drops into the released tile sites, so its outline is the
# released one and is never derived anew.
set released_tile_width  227.0
set released_tile_height 127.71
if {abs($tile_width - $released_tile_width) > 0.001 || abs($tile_height - $released_tile_height) > 0.001} {
  error [format "tile outline %.2f x %.2f um differs from the released %.2f x %.2f um" \
    $tile_width $tile_height $released_tile_width $released_tile_height]
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# In the cluster the scan outputs of the west tiles cross to the east edge
# under the 390 ps func budget. Every chain runs west to east and leaves the
# tile at the east end of its port edge, and enters at the west end.
set scan_chain_order   interleaved
set scan_in_span       {4 40}
set scan_out_span      {190 222}
set scan_out_buffer    BUFx12f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Before routing, setup repair resizes cells on every path for slack and
# area together, and at 800 ps that takes the tile beyond the 63%
# utilization of the released outline. It changes only the cells of the
# failing paths here.
set setup_repair_failing_only 1
