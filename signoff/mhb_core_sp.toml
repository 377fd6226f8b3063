# ============================================================================
# mhb_core_sp.toml : sign-off configuration of the single-port derivative
# ============================================================================

include = "signoff/mhb_core_sp.limits.toml"
name    = "mhb_core_sp"
design  = "build/sp/src/design.json"

# Every tool's time-out times six, as for the other levels.
patience = 6

# ============================================================================
# Built files
# ============================================================================
# The derivative's own synthesis and layout
[files]
synth = "build/sp/synth/mhb_core.v"
def   = "build/sp/final/mhb_core.def"
gds   = "build/sp/final/mhb_core.gds"

# ============================================================================
# Bars
# ============================================================================
# The bars of release 1.3: the catch of release 1.2, 29 of 30 mutants and
# 18 of 20 control mutants, and the coverage that the patched RTL reaches,
# 1,727 of 1,743 lines and 556 of 569 branches.
[limits]
mutants_percent         = 96
control_mutants_percent = 90
lines_percent           = 99.08
branches_percent        = 97.71

# The port engine's copy of a held word is loaded only when a request meets
# the holding register, within 16 link clocks of the word's arrival. No run
# of the testbench keeps the reader that close behind the writer, so the
# copy's block stays out of the line count. The derivative's own benches
# load it (tests/sp/checker, run hold, 24 hold hits in make sp-assert).
[[coverage.exclude]]
module = "mhb_lb_port"
text   = ["always_ff @(posedge copy_clk) begin"]
reason = "a request meets the holding register only with the reader within 16 link clocks of the writer, which no testbench run reaches; make sp-assert serves 24 words from it and checks each"

# ============================================================================
# Memories
# ============================================================================
# The line buffer in three single-port macros, the packet buffer in one
# two-port macro
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================
# The mode's own constraints, then the crossings of the line buffer's FIFOs
[[mode]]
name = "func"
sdc  = ["constraints/mhb_core_func.sdc", "constraints/mhb_core_sp.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mhb_core_shift.sdc", "constraints/mhb_core_sp.sdc"]

# ============================================================================
# Ports
# ============================================================================
# The specification's budgets hold in mode func. Shift keeps the same
# budgets on the functional ports, and the scan ports get a fifth of their
# clock's period at each end in both modes.
[[timing.port]]
name     = "lane*"
modes    = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name     = "ecbus_*"
modes    = ["shift"]
input_ns = [0.0, 4.2]

[[timing.port]]
name     = "byp_in_*"
modes    = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = "tmds_*"
modes     = ["shift"]
output_ns = [0.0, 5.4]

[[timing.port]]
name      = "pll_*"
modes     = ["shift"]
output_ns = [0.0, 6.7]

[[timing.port]]
name      = "byp_out_*"
modes     = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = "scan_in*"
input_pct = [0.0, 20.0]

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 20.0]

# Drivers and loads: a neighbouring block's buffer and about 300 um of wire
[[timing.port]]
name    = "*_clk"
driver  = "sg13g2_buf_8"
load_ff = 55

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 55

# ============================================================================
# Scan, added after global placement
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so only the layout has the chains"

# ============================================================================
# Clock-domain crossings
# ============================================================================
# Register names follow the RTL: a crossing starts at the launching
# register and, for synchronizers, ends at sync_stage[0] inside mhb_sync.

# Resets
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["link_rst_n", "pix_rst_n", "byp_rst_n"]
reason = "each reset pin drives the two-flop reset synchronizer of its own domain, and link_rst_n and pix_rst_n together, through one AND gate, the line buffer's combined synchronizers u_lb_link_reset_sync and u_lb_pix_reset_sync, one in each domain"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["link_rst_n", "pix_rst_n", "byp_rst_n"]
reason = "with test_mode set the reset synchronizers, the combined ones too, pass the pins straight through, and the tester changes them only while the clocks are stopped"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_link_reset_sync.sync_stage[1]"]
to     = ["u_cfg_sync.u_request_sync.sync_stage*"]
reason = "the synchronized link reset also clears the pixel side's configuration request synchronizer, so that a request caught there at a link reset is never taken; its release needs no synchronizer because the request is 0, the reset value, whenever the link reset ends"

# Write pointers and marker toggles, link to pixel
[[crossing]]
scheme = "synchroniser"
from   = ["u_lb_wr.wptr_gray*", "u_link_rx.pkt_wptr_gray*", "u_lb_wr.line_toggle*", "u_lb_wr.frame_toggle*"]
stages = 3
reason = "Gray-coded line-buffer and packet-buffer write pointers and the frame and line toggles, one stage more than the link state, so that a link reset never shows a false fill or marker"

# Line-buffer FIFOs: request FIFO from pixel to link, return FIFO from
# link to pixel, each side reset by its domain's combined synchronizer
[[crossing]]
scheme   = "synchroniser"
from     = ["u_lb_req.write_gray*", "u_lb_req.read_gray*", "u_lb_ret.write_gray*", "u_lb_ret.read_gray*"]
to       = ["u_lb_req.g_*_sync*", "u_lb_ret.g_*_sync*"]
stages   = 2
gated_by = ["u_lb_link_reset_sync.sync_stage*", "u_lb_pix_reset_sync.sync_stage*"]
reason   = "Gray-coded write and read pointers of the request and return FIFOs, each bit through a two-flop mhb_sync of the reading side, which that side's combined reset synchronizer clears"

# Read pointers, request, acknowledge and domain states
[[crossing]]
scheme   = "synchroniser"
from     = ["*"]
to       = ["*sync_stage[0]*"]
stages   = 2
gated_by = ["u_link_reset_sync.sync_stage*", "u_pix_reset_sync.sync_stage*"]
reason   = "Gray-coded read pointers, configuration request and acknowledge, the link and pixel states and the packet buffer's link-reset flag, each through a two-flop mhb_sync, and that flag's acknowledge through a three-flop one; a synchronizer may also be cleared by the other domain's reset, such as the configuration request by a link reset"

# Held data
[[crossing]]
scheme = "qualified"
from   = ["u_lb_wr.marker_pointer*"]
reason = "frame-start and line-start pointer, held in the link domain until its synchronized toggle has been seen"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.hold[*]"]
reason = "configuration held in the link domain until the pixel shadow has loaded it under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_lb_req.g_entry*"]
reason = "request FIFO entries, written on pix_clk and read by the port engine on link_clk only at a read pointer below the synchronized Gray write pointer, which counts an entry one clock after it is written"

[[crossing]]
scheme = "qualified"
from   = ["u_lb_ret.g_entry*"]
reason = "return FIFO entries, written on link_clk and taken on pix_clk only at a read pointer below the synchronized Gray write pointer, which counts an entry one clock after it is written"

# ============================================================================
# Goals
# ============================================================================
# Release 1.1: workload power 10% below release 1.0's 35.28 mW, at the
# typical corner on the workload run
[[goal]]
figure = "power_mw"
max    = 31.7

# ============================================================================
# Decks
# ============================================================================
# The kit's extra rules are left out, as at release 1.2; the main rules run.
[decks]
extra_rules = false



# ============================================================================
# Faults
# ============================================================================
# Each of the project's own checks of the derivative is run on a copy whose
# source or built file holds one deliberate fault. The checks are the sp-*
# targets of make/sp.mk or the scripts that they run.

# Manufacturability rules on the routed DEF
[[fault]]
name    = "sp_rules_padding"
build   = "python3 tests/faults/damage_def.py padding build/sp/final/mhb_core.def"
command = "python3 scripts/check_rules.py build/sp/final/mhb_core.def flow/config_sp.mk"
says    = "0.00 um apart"
needs   = ["build/sp/final/mhb_core.def"]

[[fault]]
name    = "sp_rules_reserved_track"
build   = "python3 tests/faults/damage_def.py reserved build/sp/final/mhb_core.def"
command = "python3 scripts/check_rules.py build/sp/final/mhb_core.def flow/config_sp.mk"
says    = "of the reserved track at"
needs   = ["build/sp/final/mhb_core.def"]

[[fault]]
name    = "sp_rules_rail_stack"
build   = "python3 tests/faults/damage_def.py rail build/sp/final/mhb_core.def"
command = "python3 scripts/check_rules.py build/sp/final/mhb_core.def flow/config_sp.mk"
says    = "has no stack to TopMetal1"
needs   = ["build/sp/final/mhb_core.def"]

[[fault]]
name    = "sp_rules_trunk_layer"
build   = "python3 tests/faults/damage_def.py trunk build/sp/final/mhb_core.def"
command = "python3 scripts/check_rules.py build/sp/final/mhb_core.def flow/config_sp.mk"
says    = "um on Metal3"
needs   = ["build/sp/final/mhb_core.def"]

# Clock insertion and skew on the routed database
[[fault]]
name    = "sp_clock_leaf_delay"
build   = "make -s sp-fault-clock-leaf"
command = "make -s sp-clock-check"
says    = "check_clocks: FAIL"
needs   = ["build/sp/flow/results/ihp-sg13g2/mhb_core/base/6_final.odb",
           "build/sp/flow/results/ihp-sg13g2/mhb_core/base/6_final.sdc"]

# Spare cells of the final database against their plan
[[fault]]
name    = "sp_spare_removed"
build   = "make -s sp-fault-spare-removed"
command = "make -s sp-spare-check SPARE_STAGES=6_final"
says    = "is missing"
needs   = ["build/sp/flow/results/ihp-sg13g2/mhb_core/base/6_final.odb",
           "build/sp/flow/results/ihp-sg13g2/mhb_core/base/6_final.sdc",
           "build/sp/flow/results/ihp-sg13g2/mhb_core/base/spare_plan.txt"]

# Floorplan: the macro column, the outline against the die-area goal, and
# utilization with the core's width to height (the upper 171 rows taken
# out of the placed DEF)
[[fault]]
name    = "sp_floorplan_macro_turned"
build   = "python3 tests/faults/damage_def.py macro build/sp/placed/mhb_core.def"
command = "python3 scripts/check_floorplan.py build/sp/placed/mhb_core.def flow/config_sp.mk"
says    = "u_lb_mem_1 is N, not FS"
needs   = ["build/sp/placed/mhb_core.def"]

[[fault]]
name    = "sp_floorplan_outline"
build   = "python3 tests/faults/damage_def.py outline build/sp/placed/mhb_core.def"
command = "python3 scripts/check_floorplan.py build/sp/placed/mhb_core.def flow/config_sp.mk"
says    = "um2 that the outline allows"
needs   = ["build/sp/placed/mhb_core.def"]

[[fault]]
name    = "sp_floorplan_utilization"
build   = "sed -E -i '/^ROW ROW_[34][0-9]{2}(_[0-9]+)? /d' build/sp/placed/mhb_core.def"
command = "python3 scripts/check_floorplan.py build/sp/placed/mhb_core.def flow/config_sp.mk"
says    = "points off the target"
needs   = ["build/sp/placed/mhb_core.def"]

# Scan shift through all eight chains of the final netlist
[[fault]]
name    = "sp_scan_chain_cut"
build   = "python3 tests/faults/damage_netlist.py build/sp/final/mhb_core.v"
command = "make -s sp-scan-shift SCAN_NETLIST=build/sp/final/mhb_core.v"
says    = "SCAN SHIFT MISS"
needs   = ["build/sp/final/mhb_core.v"]

# Four-state reset of the derivative's RTL: the fault goes into rtl/, and
# the derivative's copy is made again from it.
[[fault]]
name    = "sp_xcheck_toggle_reset"
patch   = "tests/faults/toggle_without_reset.patch"
build   = "make -s sp-src"
command = "make -s sp-xcheck"
says    = "XCHECK MISS"

# ============================================================================
# Hand-off views
# ============================================================================
# The derivative's abstract and timing models are committed under views/sp/
# and held to the views that make sp-views has just built.
[[rebuilt]]
committed = "views/sp/mhb_core.lef"
built     = "build/sp/views/mhb_core.lef"

[[rebuilt]]
committed = "views/sp/mhb_core_*.lib"
built     = "build/sp/views/mhb_core_*.lib"

# A timing model written without the block's parasitics. The copy is made
# while the sign-off run is writing, so the model is held to the netlist
# alone there.
[[fault]]
name    = "sp_views_model_without_spef"
patch   = "tests/faults/views_model_without_spef.patch"
build   = "make -s sp-views-model VIEW_MODE=func VIEW_CORNER=slow"
command = "make -s sp-model-check SIGNOFF_DETAIL=none"
says    = "where the model and the netlist disagree"
needs   = ["build/sp/flow/results/ihp-sg13g2/mhb_core/base/6_final.odb",
           "build/sp/final/mhb_core.def",
           "build/sp/views/mhb_core.v",
           "build/sp/views/mhb_core_slow.spef",
           "build/sp/views/mhb_core_typ.spef",
           "build/sp/views/mhb_core_fast.spef",
           "build/sp/views/mhb_core_func_slow.lib",
           "build/sp/views/mhb_core_func_typ.lib",
           "build/sp/views/mhb_core_func_fast.lib",
           "build/sp/views/mhb_core_shift_slow.lib",
           "build/sp/views/mhb_core_shift_fast.lib"]

# A reserved Metal5 track covered in the abstract
[[fault]]
name    = "sp_views_reserved_track_covered"
build   = "python3 tests/faults/views_cover_reserved_track.py build/sp/views/mhb_core.lef"
command = "make -s sp-abstract-check"
says    = "reserved tracks not cleared"
needs   = ["build/sp/final/mhb_core.def"]

# Two pins of a lane bus trading names in the abstract, against the pin
# order of release 1.2's abstract
[[fault]]
name    = "sp_views_pin_order"
build   = "python3 tests/faults/views_swap_pin_names.py build/sp/views/mhb_core.lef"
command = "make -s sp-abstract-check"
says    = "pin order differs from views/mhb_core.lef"
needs   = ["build/sp/final/mhb_core.def"]
