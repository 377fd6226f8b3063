# ============================================================================
# config_sp.mk : flow settings of the single-port derivative, by stage
# ============================================================================
# The settings of flow/config.mk, with the SRAM kinds, outline, macro
# column, read fences and pins below in their place.

SP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(SP_FLOW_DIR)/config.mk

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------

# The line buffer in three single-port macros, the packet buffer still in
# one two-port macro. The Makefile hands over the derivative's synthesis.
export SRAM_MASTER          = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline at most 2,600,000 um2 at 1:1.25: a core of 2,962 sites by 471
# rows, 1421.76 by 1780.38 um, and a die of 1441.92 by 1803.06 um
# (2,599,868 um2). The cells as placed with the spares take 1.10 mm2 and
# the macros 0.60 mm2, 67% of the core.
export TARGET_UTILIZATION     = 67
export CORE_WIDTH             = 1421.76
export CORE_HEIGHT            = 1780.38
export DIE_AREA_MAX           = 2600000

# One column of four macros in the north-west corner, from north to south,
# flush with the core's top. The two upper line-buffer macros face channel
# A, the third faces channel B, and the packet buffer's pins face the pixel
# logic under the column. Channel A carries the pins of two macros, and at
# 70 um 438 nets had to enter its mouth over 342 tracks. Outside the read
# fences the channels hold only the repair's buffers.
export MACRO_COLUMNS          = 1
export MACRO_COLUMN           = west
export MACRO_ROWS             = u_lb_mem_0 R0 u_lb_mem_1 MX u_lb_mem_2 R0 u_pkt_mem R0
export MACRO_CHANNEL          = 100 70
export MACRO_TOP_GAP          = 0
export MACRO_CHANNEL_SOFT     = 1

# Each macro's read register takes the macro's output with no logic
# between, and has 1.2 ns after the 6.42 ns clock-to-output at the slow
# corner. It is fenced along the macro's pin edge, in three rows of the
# channel next to the keep-out. Two rows at 75% left no room for the spare
# modules that join the fence, and moved them 45 um off their places.
export READ_REGISTER_BUS      = u_lb_port.read_q

# Each clock enters over its own logic: link_clk over the strip east of the
# column, pix_clk over the middle of the logic under it. The north group of
# the west-edge pins stands under the column.
export LINK_CLOCK_PIN_X       = 1060
export PIX_CLOCK_PIN_X        = 670
export WEST_NORTH_PINS        = below
export WEST_PIN_INSET         = 10

export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan_sp.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Without it, sign-off left 0.031 ns of hold at the fast corner from the
# port engine's write data into u_lb_mem_2's A_DIN[18]. The compact
# derivative's 0.1 ns more clock uncertainty at the SRAM clock pins, for
# the repair alone, gave 0.112 ns for 98 more hold buffers.
export SRAM_HOLD_UNCERTAINTY  = 0.15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
