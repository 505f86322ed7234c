# ============================================================================
# place.tcl : cluster placement, scan stitching and placed timing
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

restore_stage 2_floorplan

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
# Chains 32 to 34 take the core clock's registers, chain 35 the ring's.
global_placement -density $place_density -skip_io
stitch_scan_chains clk      [scan_chain_ports 32 3]
stitch_scan_chains ring_clk [scan_chain_ports 35 1]

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
