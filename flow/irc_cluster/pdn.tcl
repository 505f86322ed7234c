# ============================================================================
# pdn.tcl : cluster grid, M7 straps over the tiles and M8/M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid and mesh
# ----------------------------------------------------------------------------
# Vias between the upper layers need wider cut pitches than the generator
# picks, or the V6 and V8 spacing rules fail.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# Each M7 strap of a rail feeds the tiles below through a via array at every
# crossing with a tile's M6 supply pins. At a 10.8 um pitch the tile's drop
# from those crossings to its macros was 1.08%, above its 1% share.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 5.4  -offset 1.0
# M8 and M9 carry only power and take the bumps' current sideways, so their
# straps cover most of each layer: 1.6 um wide with the 1.0 um spacing that
# wide wires need. Each rail has a strap every 5.2 um.
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 5.2  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 5.2  -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The tiles' M6 supply pins meet M7 straps laid over them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells irc_tile \
  -halo [list $tile_halo $tile_halo $tile_halo $tile_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Store macros
# ----------------------------------------------------------------------------
define_pdn_grid -name store -voltage_domains CORE -macro -cells $store_macro \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}

pdngen
