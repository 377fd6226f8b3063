# ============================================================================
# config.mk : flow settings of mhb_core, by stage
# ============================================================================

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME      = mhb_core
export DESIGN_NICKNAME  = mhb_core
export PLATFORM         = ihp-sg13g2
export NUM_CORES        = 4
export PROJECT_FLOW_DIR = $(FLOW_DIR)
export RULES_FILE       = $(OBJECTS_DIR)/manufacturing_rules.tcl

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/mhb_core.v
export SDC_FILE            ?= $(PROJECT_ROOT)/build/synth/mhb_core.sdc
export VERILOG_FILES       ?= $(SYNTH_NETLIST_FILES)

export SRAM_MASTER          = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR                    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_MASTER).gds
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export CORNERS              = slow fast

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export TARGET_UTILIZATION     = 48
export CORE_ASPECT_RATIO      = 1.25
export CORE_MARGIN            = 10
# Utilization counts the cells as placed: the tie cells and the placement's
# repair add 7.5% to the netlist's area with scan flops (2.7 and 4.8 at the
# first placement at full size).
export PLACED_AREA_GROWTH     = 7.5
# Outline fixed at RTL freeze: the outline derived at 48% from the frozen
# netlist, with a die of 1792.32 by 2237.76 um.
export CORE_WIDTH             = 1772.16
export CORE_HEIGHT            = 2215.08
export CENTER_CHANNEL_MIN     = 150
export BYPASS_CORRIDOR_WIDTH  = 100
export BYPASS_STAGE_DEPTH     = 250
export BYPASS_STAGE1_CELLS    = *u_bypass?stage1_*
export BYPASS_STAGE2_CELLS    = *u_bypass?stage2_*
export MACRO_KEEPOUT          = 10
# Line-buffer read registers, fenced with their bank multiplexers
export READ_REGISTER_BUS      = u_lb_rd.word
export READ_FENCE_DENSITY     = 0.6
# The macro placer still runs on the locked macros and halos them; its halo
# is held to the keep-out.
export MACRO_PLACE_HALO       = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export SCAN_ENABLE_PORT       = scan_en

# The placer reads the routing layers too.
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5

export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS            = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL          = $(FLOW_DIR)/fastroute.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL                = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL           = $(FLOW_DIR)/pdn_stacks.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Chains are stitched by script after placement, not by the flow's own scan
# insertion, so timing-driven placement stays on.
export GPL_TIMING_DRIVEN                  = 1
# Timing-driven placement times a placement still spread, before the chains
# are stitched, and kept its repairs from the iteration at an overflow of
# 0.18: 5,200 rebuffer cells on paths that met setup by 2 ns at sign-off. Its
# repairs are not kept; repair after placement and after the tree works on
# the finished placement.
export GPL_KEEP_OVERFLOW                  = 0
# Padding goes by master in padding.tcl, never to every cell.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export SCAN_CHAINS                        = link_clk 5 pix_clk 2 byp_clk 1
export SCAN_SYNC_FIRST_STAGE              = *sync_stage_reg?0?* *sync_stage?0?*
export SCAN_STRIP_HEIGHT                  = 60

# Spare modules for fixes in metal alone (doc/spec.rst, section 9): each has
# the mix below with its own ties, at most SPARE_TIE_LOADS pins on a tie (the
# constraints' fanout limit), and every register lies within SPARE_DISTANCE
# um of a module of its own clock. The insertion aims SPARE_SPREAD um inside
# that distance, for legalization, and counts registers in buckets of
# SPARE_BUCKET um (flow/spare_cells.tcl).
export SPARE_MODULE                       = sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_a21oi_1 1 sg13g2_mux2_2 1 sg13g2_xor2_1 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 1
export SPARE_CLOCKS                       = link_clk pix_clk byp_clk
export SPARE_DISTANCE                     = 200
export SPARE_SPREAD                       = 20
export SPARE_BUCKET                       = 10
export SPARE_TIE_LOADS                    = 8

# The chains are stitched after global placement, and the spare modules go
# in once every register stands in its row (spare_cells_legal.tcl). Put
# down at global placement, one module of the first mended layout ended
# 205.8 um from a lane register after legalization.
export PRE_GLOBAL_PLACE_TCL               = $(FLOW_DIR)/padding.tcl
export POST_GLOBAL_PLACE_TCL              = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL              = $(FLOW_DIR)/spare_cells_legal.tcl
export PRE_RESIZE_TCL                     = $(FLOW_DIR)/padding.tcl
export PRE_DETAIL_PLACE_TCL               = $(FLOW_DIR)/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL   = $(FLOW_DIR)/padding.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_DIR)/padding.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
# Port budgets count from the built tree's mean arrival, so timing is
# repaired in POST_CTS_TCL, after the SDC has been read again. The flow
# drops SDC_FILE before that stage.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE           = $(SDC_FILE)

# The kit's fanout limit of 8 holds on clock nets too. Buffers 200 um apart
# gave a link tree of 24 levels and 2.63 ns of the 2.7 ns insertion limit,
# and 400 um gave 2.72 ns on pix_clk once the read registers were fenced
# into the centre channel, since most levels then drive one buffer each.
# 800 um gave 1.81 ns with no slew, load or fanout limit broken. A list of
# buf_4 and buf_8 alone was slower (2.10 ns at 800 um) and is not used.
# CTS_MAX_SKEW reaches the tree builder through CTS_TOOL_ARGS, which the
# tool include sets.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 800
export CTS_MAX_SKEW           = 0.3
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_buffer $(CTS_LEAF_BUFFER) $(CTS_TOOL_ARGS)
export CLOCK_ROOT_BUFFER      = sg13g2_buf_8

# Sized by load alone, the leaf buffers were buf_4 and buf_8, whose internal
# power was half of the clock network's at the workload. buf_2 leaves drive
# smaller clusters under more leaves, for 2.0 mW less, with link_clk at
# 1.59 ns of insertion and 0.43 ns of skew at the slow corner (run PW2).
export CTS_LEAF_BUFFER        = sg13g2_buf_2

# The SRAM inputs need up to 1.03 ns of hold at the slow corner, and the
# extracted wires take up to 0.11 ns of what the repair leaves.
export HOLD_SLACK_MARGIN      = 0.15

# Sign-off's slow corner takes the extracted capacitance times 1.12. Without
# a margin, a line-buffer SRAM output reached 71.6 fF there against its
# 64 fF limit.
export CAP_MARGIN             = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl
# Diodes that the router adds must keep out of the padding too, and the
# decap cells go in before the router starts.
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/decap.tcl
export DECAP_CELLS            = sg13g2_decap_8 sg13g2_decap_4
export CLOCK_TRUNK_LAYERS     = Metal4-Metal5
# Decap cells placed after routing break rule M1.b: the last gaps take plain fill.
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Metal fill on Metal1 to Metal4 and TopMetal1 by the kit's filler rules.
# Metal5 keeps free bands between the reserved tracks too narrow for a
# filler, and TopMetal2 belongs to the chip.
# The Makefile passes FILL_CONFIG = flow/fill.json, since the platform's
# setting would override one here.
export USE_FILL               = 1
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_report.tcl
