# ============================================================================
# decap.tcl : decoupling cells in the rows before detailed routing
# ============================================================================

source $::env(PROJECT_FLOW_DIR)/padding.tcl

# Decap cells in the free sites raise the Activ density over the kit's
# minimum of 35%, which plain fill cells leave at 30%. Placed after
# detailed routing they break rule M1.b, so they go in here, and the router
# sees them. Sites too narrow for them take fill cells here as well, since
# the placer fills every gap at once.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
