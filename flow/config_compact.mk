# ============================================================================
# config_compact.mk : flow settings of the compact derivative, by stage
# ============================================================================
# The settings of flow/config.mk, with the outline, macro column and pins
# below in their place.

COMPACT_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(COMPACT_FLOW_DIR)/config.mk

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------

# The patched synthesis of release 1.3's RTL, which the Makefile hands over.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline at most 3,000,000 um2 at 1:1.25: a core of 1529.28 by 1912.68 um
# on the site and row grid, and a die of 1549.44 by 1935.36 um
# (2,998,724 um2). Cells as placed with the spares and the macros fill 65%
# of the core.
export TARGET_UTILIZATION     = 65
export CORE_WIDTH             = 1529.28
export CORE_HEIGHT            = 1912.68
export DIE_AREA_MAX           = 3000000

# One column of seven macros from north to south. Each slice's two banks
# face one channel; the packet buffer faces the strip under the column.
export MACRO_COLUMNS          = 1
export MACRO_COLUMN           = west
export MACRO_ROWS             = u_lb_mem_0 R0 u_lb_mem_3 MX u_lb_mem_1 R0 u_lb_mem_4 MX u_lb_mem_2 R0 u_lb_mem_5 MX u_pkt_mem R0
export MACRO_CHANNEL          = 70
export MACRO_TOP_GAP          = 25

# Both clocks enter 200 um east of the column. The west-edge groups stand
# this far inside the core's ends.
export CLOCK_PIN_X            = 905
export WEST_PIN_INSET         = 10

export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan_compact.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The spare modules aim 40 um inside their distance, not 20: in the column's
# outline the clock tree stage moved a line-buffer address register 28 um
# away from its module (210.2 um on L21).
export SPARE_SPREAD           = 40

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The full-size margin left 0.033 ns of hold at sign-off into the packet
# buffer's address at the fast corner. 0.1 ns more clock uncertainty at the
# SRAM clock pins alone gave 0.067 ns for 71 more hold buffers, where a
# HOLD_SLACK_MARGIN of 0.2 took about 4,900 more.
export SRAM_HOLD_UNCERTAINTY  = 0.15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
