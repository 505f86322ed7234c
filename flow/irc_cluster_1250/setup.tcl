# ============================================================================
# setup.tcl : cluster settings of the 1.25 GHz grade
# ============================================================================
# Sourced last by the cluster's setup, over the released settings. The
# outline follows from the tile's, which the grade keeps.
