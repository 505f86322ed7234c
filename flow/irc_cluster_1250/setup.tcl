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
