# ============================================================================
# config_sp_middle.mk : second arrangement of the single-port derivative
# ============================================================================
# The settings of flow/config_sp.mk with the macro column in the middle of
# the west edge, the link logic north and east of it and the pixel logic
# under it.

SP_MIDDLE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(SP_MIDDLE_FLOW_DIR)/config_sp.mk

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The column's 977 um centred in the core's 1,780 um, so that the bands
# above and under it are each about 400 um deep. link_clk enters over the
# middle of the L that the link logic fills, and the north group of the
# west-edge pins stands in the band above the column.
export MACRO_TOP_GAP          = 401
export LINK_CLOCK_PIN_X       = 850
export WEST_NORTH_PINS        = above

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
