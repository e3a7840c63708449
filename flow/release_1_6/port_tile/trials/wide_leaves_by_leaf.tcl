# Trial, in no release: leaf clusters up to 80 um wide, chains stitched by leaf
#
# Runs in place of the tile's clock tree stage (TILE_CTS_SCRIPT), as
# trials/wide_leaves.tcl with the release's stitch by leaf (run record
# Tile, chains stitched by leaf).
set tree_options {-sink_clustering_max_diameter 80}
set stitch_leaves 1
source $::env(FLOW_DIR)/release_1_6/port_tile/cts.tcl
