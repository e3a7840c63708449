# Trial, in no release: leaf clusters up to 80 um wide, first stitch kept
#
# Runs in place of the tile's clock tree stage (TILE_CTS_SCRIPT). Each FIFO
# entry's 132 registers lie in one band across the tile, and the tree
# builder cuts each band into clusters small enough for its leaf slew aim
# of 36 ps. With clusters up to 80 um wide the leaves reach about 44 ps,
# and the tree keeps about 920 buffers in 7 levels, against 1,172 in 8
# (run record Tile, chains stitched by leaf).
set tree_options {-sink_clustering_max_diameter 80}
set stitch_leaves 0
source $::env(FLOW_DIR)/release_1_6/port_tile/cts.tcl
