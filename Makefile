# ============================================================================
# Makefile : mhb_core synthesis, layout flow, checks and sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP     := mhb_core
DESIGN  ?= design.json
PYTHON  ?= python3
THREADS ?= 4
BUILD   := build

# ============================================================================
# Design files
# ============================================================================
# design.json is the one list of RTL files.
RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_SDC  := constraints/$(TOP)_flow.sdc
# Files that follow each mode's own SDC, such as a derivative's crossings
MODE_SDC_EXTRA ?=

# Flow settings, and the files that they include
FLOW_CONFIG       ?= flow/config.mk
FLOW_CONFIG_FILES ?=
flow_setting       = $(shell $(PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); \
                       from check_floorplan import Settings; print(Settings("$(FLOW_CONFIG)")[sys.argv[1]])' $(1))

# ============================================================================
# Kit views
# ============================================================================
KIT              := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF         := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF         := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# SRAM kinds in the order that the flow settings give them (SRAM_MASTER).
# Each view list holds one file per kind, in that order.
SRAM_MACROS := $(call flow_setting,SRAM_MASTER)
ifeq ($(SRAM_MACROS),)
  $(error no SRAM_MASTER could be read from $(FLOW_CONFIG))
endif
SRAM_KIT       := $(KIT)/sg13g2_sram
sram_views      = $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/$(1)/$(macro)$(2))
SRAM_SLOW_LIB  := $(call sram_views,lib,_slow_1p08V_125C.lib)
SRAM_LEF       := $(call sram_views,lef,.lef)

# ============================================================================
# Build folders
# ============================================================================
SYNTH_DIR      := $(BUILD)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC      := $(SYNTH_DIR)/$(TOP).sdc

FLOW_WORK      := $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS   := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/base
FLOW_LOGS      := $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/base
PLACED_ODB     := $(FLOW_RESULTS)/3_place.odb

PLACED_DIR     := $(BUILD)/placed
PLACED_DEF     := $(PLACED_DIR)/$(TOP).def
PLACED_NETLIST := $(PLACED_DIR)/$(TOP).v

FINAL_DIR      := $(BUILD)/final
FINAL_DEF      := $(FINAL_DIR)/$(TOP).def
FINAL_GDS      := $(FINAL_DIR)/$(TOP).gds

SIGNOFF_CONFIG := signoff/$(TOP).toml

SCAN_DIR   := $(BUILD)/scan
XCHECK_DIR := $(BUILD)/xcheck


# ============================================================================
# Stages and their inputs
# ============================================================================
# A stage is redone when the content of its inputs changes, never for a
# file's date: each stage leaves a stamp named by the digest of its own
# files, its sections of the flow settings (@TITLE, @ for the opening
# lines) and the stage before it. A stage that runs removes its own stamp
# and every later one first.
FLOW_STAGES := floorplan place cts grt route eco finish
ECO_EDITS   := $(sort $(wildcard flow/eco/*.tcl))

STAGE_DIGESTS := $(shell $(PYTHON) scripts/stage_digest.py $(FLOW_CONFIG) \
  --stage synth     $(RTL_FILES) $(SDC_FILES) $(DESIGN) scripts/sdc_inline.py tools/synth.tcl tools/tools.mk \
  --stage floorplan @ "@Netlist, constraints and libraries" @Floorplan "@Power grid" \
                    flow/setup_rules.tcl flow/floorplan_size.tcl flow/floorplan.tcl flow/scan_swap.tcl \
                    flow/make_tracks.tcl flow/fastroute.tcl flow/pdn.tcl flow/pdn_stacks.tcl flow/reserved_tracks.tcl \
                    $(FLOW_CONFIG_FILES) \
  --stage place     @Placement flow/padding.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/spare_cells_legal.tcl \
  --stage cts       "@Clock tree and repair" flow/cts.tcl \
  --stage grt       @Routing flow/global_route.tcl tools/clock_trunks.tcl \
  --stage route     flow/decap.tcl \
  --stage eco       flow/eco.tcl $(ECO_EDITS) \
  --stage finish    @Finishing flow/fill.json flow/final_report.tcl || echo FAILED)
ifneq ($(words $(STAGE_DIGESTS)),8)
  $(error the stage digests could not be computed: $(STAGE_DIGESTS))
endif

STAMPS      := $(BUILD)/stamps
stage_stamp  = $(STAMPS)/$(1).$(patsubst $(1)=%,%,$(filter $(1)=%,$(STAGE_DIGESTS)))
later_stamps = $(foreach stage,$(wordlist $(1),99,$(FLOW_STAGES)),$(STAMPS)/$(stage).*)

SYNTH_STAMP     := $(call stage_stamp,synth)
FLOORPLAN_STAMP := $(call stage_stamp,floorplan)
PLACE_STAMP     := $(call stage_stamp,place)
CTS_STAMP       := $(call stage_stamp,cts)
GRT_STAMP       := $(call stage_stamp,grt)
ROUTE_STAMP     := $(call stage_stamp,route)
ECO_STAMP       := $(call stage_stamp,eco)
FINISH_STAMP    := $(call stage_stamp,finish)

include tools/tools.mk
include tools/sim.mk

# ============================================================================
# Synthesis
# ============================================================================
.PHONY: synth
synth: | $(SYNTH_STAMP)

# The flow copies the SDC into its own folders: inline the sibling files.
$(SYNTH_STAMP):
	rm -f $(STAMPS)/synth.* $(call later_stamps,1)
	mkdir -p $(SYNTH_DIR) $(STAMPS)
	$(PYTHON) scripts/sdc_inline.py $(FLOW_SDC) $(SYNTH_SDC)
	$(SYNTH_COMMANDS)
	touch $@

# ============================================================================
# Layout flow
# ============================================================================
# The flow starts from this synthesis: the netlist and SDC are handed over
# as the flow's own synthesis results, and each stage runs the flow's
# unconditional steps, so that the stamps alone decide what is redone.
# The platform sets its own fill rules over the design's, so the design's
# are given here.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
  SDC_FILE=$(CURDIR)/$(SYNTH_SDC) \
  NUM_CORES=$(THREADS) \
  FILL_CONFIG=$(CURDIR)/flow/fill.json \
  $(FLOW_TOOL_VARS)

.PHONY: floorplan place cts grt route eco layout

floorplan: | $(FLOORPLAN_STAMP)
place:     | $(PLACE_STAMP)
cts:       | $(CTS_STAMP)
grt:       | $(GRT_STAMP)
route:     | $(ROUTE_STAMP)
eco:       | $(ECO_STAMP)
layout:    | $(FINISH_STAMP)

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -f $(call later_stamps,1)
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

# Through global placement, with the scan chains stitched
$(PLACE_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(call later_stamps,2)
	$(ORFS) do-place
	mkdir -p $(PLACED_DIR)
	DATABASE=$(PLACED_ODB) DEF=$(PLACED_DEF) NETLIST=$(PLACED_NETLIST) \
	  $(LAYOUT_RUN) scripts/ci_write_views.tcl 2>&1 | tee $(PLACED_DIR)/views.log
	touch $@

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(call later_stamps,3)
	$(ORFS) do-cts
	touch $@

# Detailed routing starts only from a global route without overflow.
$(GRT_STAMP): | $(CTS_STAMP)
	rm -f $(call later_stamps,4)
	$(ORFS) do-5_1_grt
	@if grep -q "$(ROUTE_OVERFLOW_MESSAGE)" $(FLOW_LOGS)/5_1_grt.log; then \
	  echo "layout: global routing ended with overflow; detailed routing not started"; exit 1; \
	fi
	touch $@

$(ROUTE_STAMP): | $(GRT_STAMP)
	rm -f $(call later_stamps,5)
	$(ORFS) do-5_2_route do-5_3_fillcell
	touch $@

# Edits in flow/eco/ apply to the routed database in name order; without
# any, the routed database goes on as it is.
$(ECO_STAMP): | $(ROUTE_STAMP)
	rm -f $(call later_stamps,6)
ifeq ($(ECO_EDITS),)
	$(ORFS) do-5_route do-5_route.sdc
else
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_EDITS="$(addprefix $(CURDIR)/,$(ECO_EDITS))"
	test $(FLOW_RESULTS)/5_route.odb -nt $(FLOW_RESULTS)/5_3_fillcell.odb
	$(ORFS) do-5_route.sdc
endif
	touch $@

# Fill, final report, GDS and the block's own copies of its views
$(FINISH_STAMP): | $(ECO_STAMP)
	rm -f $(call later_stamps,7)
	$(ORFS) do-finish
	$(ORFS) do-gds
	mkdir -p $(FINAL_DIR)
	DATABASE=$(FLOW_RESULTS)/6_final.odb DEF=$(FINAL_DEF) NETLIST=$(FINAL_DIR)/$(TOP).v \
	  $(LAYOUT_RUN) scripts/ci_write_views.tcl 2>&1 | tee $(FINAL_DIR)/views.log
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)
	cat $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/base/6_timing.rpt
	touch $@

# ============================================================================
# Checks of the placed design
# ============================================================================
# Checks read the built files as they stand and never start a stage, so that
# a damaged copy of the build is checked as it is.
# Placed timing at the slow corner, with derates and uncertainty, per mode
.PHONY: place-timing
place-timing:
	for mode in func shift; do \
	  sdc=$(CURDIR)/constraints/$(TOP)_$$mode.sdc; \
	  if [ -n "$(MODE_SDC_EXTRA)" ]; then \
	    mkdir -p $(PLACED_DIR); sdc=$(CURDIR)/$(PLACED_DIR)/$(TOP)_$$mode.sdc; \
	    $(PYTHON) scripts/sdc_inline.py constraints/$(TOP)_$$mode.sdc $(MODE_SDC_EXTRA) $$sdc || exit 1; \
	  fi; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_timing_$$mode \
	    TIMING_MODE=$$mode TIMING_SDC=$$sdc || exit 1; \
	done

.PHONY: flow-check floorplan-check
flow-check:
	DATABASE=$(PLACED_ODB) SDC=$(SYNTH_SDC) LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)" \
	  $(LAYOUT_RUN) scripts/ci_placed_checks.tcl 2>&1 | tee $(PLACED_DIR)/checks.log
	$(PYTHON) scripts/ci_flow_check.py --checks $(PLACED_DIR)/checks.log --flow-logs $(FLOW_LOGS)

FLOORPLAN_CHECK := $(firstword $(wildcard scripts/check_floorplan.*))

floorplan-check:
	test -n "$(FLOORPLAN_CHECK)" || { echo "scripts/check_floorplan.* is missing"; exit 1; }
	if [ "$(suffix $(FLOORPLAN_CHECK))" = .py ]; then \
	  $(PYTHON) $(FLOORPLAN_CHECK) $(PLACED_DEF) $(FLOW_CONFIG); \
	else \
	  DEF=$(PLACED_DEF) CONFIG=$(FLOW_CONFIG) $(LAYOUT_RUN) $(FLOORPLAN_CHECK); \
	fi

# ============================================================================
# Layout after placement
# ============================================================================
KIT_LIB          := $(KIT)/sg13g2_stdcell/lib
SLOW_LIBS        := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)
TYP_LIBS         := $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(call sram_views,lib,_typ_1p20V_25C.lib)
FAST_LIBS        := $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(call sram_views,lib,_fast_1p32V_m55C.lib)
RCX_RULES        := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

.PHONY: rules-check clock-check layout-images

rules-check:
	$(PYTHON) scripts/check_rules.py $(FINAL_DEF) $(FLOW_CONFIG)

clock-check:
	DATABASE=$(FLOW_RESULTS)/6_final.odb SDC=$(FLOW_RESULTS)/6_final.sdc RCX_RULES=$(RCX_RULES) \
	  SLOW_LIBS="$(SLOW_LIBS)" TYP_LIBS="$(TYP_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  REPORT=$(FINAL_DIR)/clocks.rpt $(LAYOUT_RUN) scripts/check_clocks.tcl

# The built tree before routing, with wires estimated from the placement,
# against the tighter bounds that a floorplan must meet to go on to routing
TRIAL_INSERTION_MAX ?= 2.4
TRIAL_SKEW_MAX      ?= 0.5

.PHONY: trial-clock-check
trial-clock-check:
	mkdir -p $(PLACED_DIR)
	DATABASE=$(FLOW_RESULTS)/4_cts.odb SDC=$(FLOW_RESULTS)/4_cts.sdc \
	  RC_SETUP=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  SLOW_LIBS="$(SLOW_LIBS)" TYP_LIBS="$(TYP_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  INSERTION_MAX=$(TRIAL_INSERTION_MAX) SKEW_MAX=$(TRIAL_SKEW_MAX) \
	  REPORT=$(PLACED_DIR)/clocks_trial.rpt $(LAYOUT_RUN) scripts/check_clocks.tcl

# Spare cells of each stage's database against the plan that the insertion
# wrote: by kind, ties, connections, regions and register distances. A
# missing database fails its stage.
SPARE_STAGES ?= 3_place 4_cts 5_route 6_final
SPARE_PLAN   := $(FLOW_RESULTS)/spare_plan.txt

.PHONY: spare-check
spare-check:
	mkdir -p $(FINAL_DIR)
	status=0; \
	for stage in $(SPARE_STAGES); do \
	  DATABASE=$(FLOW_RESULTS)/$$stage.odb SDC=$(FLOW_RESULTS)/$$stage.sdc PLAN=$(SPARE_PLAN) \
	    MODULE="$(call flow_setting,SPARE_MODULE)" DISTANCE="$(call flow_setting,SPARE_DISTANCE)" LIBS="$(SLOW_LIBS)" \
	    STAGE=$$stage REPORT=$(FINAL_DIR)/spares_$$stage.rpt \
	    $(LAYOUT_RUN) scripts/check_spares.tcl > $(FINAL_DIR)/spares_$$stage.log 2>&1 || status=1; \
	  grep -h "^MISS" $(FINAL_DIR)/spares_$$stage.log || true; \
	  grep -h "^spare-check" $(FINAL_DIR)/spares_$$stage.log || { echo "spare-check $$stage: FAIL (no verdict)"; status=1; }; \
	done; \
	exit $$status

# Pictures are drawn by openroad from the final DEF
layout-images:
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$$(command -v openroad) \
	  RUN_SCRIPT=$(CURDIR)/flow/route_images.tcl RUN_LOG_NAME_STEM=6_images

# ============================================================================
# Sign-off
# ============================================================================
.PHONY: early bench signoff

early: | $(PLACE_STAMP)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/$(TOP).bench -j $(THREADS)

# Whole flow to GDS and the hand-off views, the own checks, every sign-off
# check, and then the timing models against that run, for release 1.2's
# level, release 1.3's level laid out from the patched RTL (make/eco.mk),
# the compact derivative (make/compact.mk) and the single-port derivative
# (make/sp.mk). The four share no layout, so they run side by side once
# release 1.2's layout is built, each in a make of its own; the others'
# output follows release 1.3's. The flow's own stages must run one at a
# time, so its make always gets -j1.
.PHONY: signoff-base
signoff: layout
	mkdir -p $(BUILD)/signoff
	status=0; \
	$(MAKE) --no-print-directory signoff-base > $(BUILD)/signoff/signoff-base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-compact > $(BUILD)/signoff/signoff-compact.log 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory signoff-sp > $(BUILD)/signoff/signoff-sp.log 2>&1 & single=$$!; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	wait $$base || { echo "signoff: release 1.2's level failed"; status=1; }; \
	wait $$compact || { echo "signoff: the compact derivative failed"; status=1; }; \
	wait $$single || { echo "signoff: the single-port derivative failed"; status=1; }; \
	cat $(BUILD)/signoff/signoff-base.log $(BUILD)/signoff/signoff-compact.log $(BUILD)/signoff/signoff-sp.log; \
	exit $$status

# BASE_SIGNOFF_FLAGS and ECO_SIGNOFF_FLAGS pass flags such as --record or
# --release to the sign-off runs of L9's and L10's levels.
BASE_SIGNOFF_FLAGS ?=

signoff-base: layout
	$(MAKE) views
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v
	$(MAKE) xcheck xcheck-netlist XCHECK_NETLIST=$(FINAL_DIR)/$(TOP).v
	$(MAKE) rules-check clock-check abstract-check spare-check
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(BASE_SIGNOFF_FLAGS)
	$(MAKE) model-check

# The kit's density rules and extra DRC rules on the final GDS, from a copy
# of the sign-off configuration with both switched on. They stay out of make
# signoff (runs/closure.rst, section 5.4); about 90 minutes at four threads.
DRC_EXTRA_CONFIG := $(BUILD)/drc_extra/$(TOP)_drc_extra.toml
DRC_EXTRA_OUT    := $(BUILD)/signoff/$(TOP).drc_extra

.PHONY: drc-extra
drc-extra:
	mkdir -p $(dir $(DRC_EXTRA_CONFIG))
	grep -q '^extra_rules = false$$' $(SIGNOFF_CONFIG)
	sed 's/^extra_rules = false$$/extra_rules = true\ndensity = true/' $(SIGNOFF_CONFIG) > $(DRC_EXTRA_CONFIG)
	signoff validate $(DRC_EXTRA_CONFIG)
	signoff run $(DRC_EXTRA_CONFIG) --only drc --out $(DRC_EXTRA_OUT) -j $(THREADS) 2>&1 | tee $(dir $(DRC_EXTRA_CONFIG))run.log

# Workload power by unit, domain and kind, from a whole sign-off run and the
# layout it read
POWER_RUN    ?= $(BUILD)/signoff/$(TOP)
POWER_LABEL  ?= $(error give POWER_LABEL, the run's name in runs/runs.rst)
POWER_RECORD ?= runs/power_breakdown.rst

.PHONY: power-breakdown
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) --netlist $(FINAL_DIR)/$(TOP).v \
	  --def $(FINAL_DEF) --liberty $(TYP_LIBS) --record $(POWER_RECORD) --label "$(POWER_LABEL)"

# Equivalence proofs of the mutants that no port shows; each proof is
# expected to pass, and its counterpart with test_mode free, a broken
# shadow register or a freed input to fail.
FORMAL_DIR := $(BUILD)/formal
FORMAL_JOBS := m10_func:PASS m10_test:FAIL m103_shadow:PASS m103_broken_bmc:FAIL \
               m17_func:PASS m17_free:FAIL m99_video:PASS m99_broken_bmc:FAIL m99_port_bmc:FAIL \
               m27_func:PASS m27_free_bmc:FAIL

.PHONY: proofs
proofs:
	mkdir -p $(FORMAL_DIR)
	status=0; \
	for job in $(FORMAL_JOBS); do \
	  name=$${job%:*}; expected=$${job#*:}; \
	  (cd tests/formal && sby -f -d $(CURDIR)/$(FORMAL_DIR)/$$name $$name.sby) > $(FORMAL_DIR)/$$name.log 2>&1 || true; \
	  result=$$(cut -d' ' -f1 $(FORMAL_DIR)/$$name/status 2>/dev/null || echo NONE); \
	  echo "proofs: $$name $$result, expected $$expected"; \
	  [ "$$result" = "$$expected" ] || status=1; \
	done; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================
.PHONY: ci
ci:
	$(MAKE) bench
	$(MAKE) eco-bench
	$(MAKE) xcheck
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) scan-shift
	$(MAKE) spare-check SPARE_STAGES=3_place
	$(MAKE) flow-check
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) floorplan-check
	$(MAKE) compact-place
	$(MAKE) compact-floorplan-check
	$(MAKE) sp-bench
	$(MAKE) sp-compare
	$(MAKE) sp-assert
	$(MAKE) sp-place
	$(MAKE) sp-floorplan-check
	$(MAKE) sp-early

# ============================================================================
# Reference model
# ============================================================================
.PHONY: model
model:
	if compgen -G "model/test_*.py" > /dev/null; then \
	  $(PYTHON) -m unittest discover -s model -p "test_*.py" -v; \
	else \
	  echo "model: no model checks exist yet"; \
	fi

# ============================================================================
# Planted faults
# ============================================================================
include make/views.mk
include make/faults.mk
include make/eco.mk
include make/compact.mk
include make/sp.mk
include make/sp_verify.mk
include make/sp_assert.mk
