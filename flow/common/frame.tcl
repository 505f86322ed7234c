# ============================================================================
# frame.tcl : cluster frame around the four tiles
# ============================================================================
# Both levels read these, because the tile's shape is chosen so that the
# cluster around it comes to the required aspect ratio.
set west_margin        8.0
set east_margin        6.0
set edge_margin        4.0
set tile_channel       10.0
set band_height        104.0
set cluster_aspect     1.30
