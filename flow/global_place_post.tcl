# ============================================================================
# global_place_post.tcl : after global placement, chains first, then spares
# ============================================================================
# The chains are stitched before the spares go in, so that no spare flop
# joins a chain.

source $::env(PROJECT_FLOW_DIR)/scan_stitch.tcl
source $::env(PROJECT_FLOW_DIR)/spare_cells.tcl
