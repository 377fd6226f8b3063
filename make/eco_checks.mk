# ============================================================================
# eco_checks.mk : checks and sign-off of layout L10
# ============================================================================
# Included by make/eco.mk after the layout of the ECO. Layout L10 is the
# flow variant eco, built on L9's routed database. Its checks are the
# project's own, pointed at L10's files; any of the paths below may be given
# to make, so that a check runs on another layout, such as a copy of L9.

ECO_RESULTS      ?= $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/eco
ECO_FINAL_DIR    ?= $(ECO_BUILD)/final
ECO_FINAL_DEF    ?= $(ECO_FINAL_DIR)/$(TOP).def
ECO_FINAL_GDS    ?= $(ECO_FINAL_DIR)/$(TOP).gds
ECO_NETLIST      ?= $(ECO_FINAL_DIR)/$(TOP).v
ECO_SPARES_USED  ?= $(ECO_FINAL_DIR)/spares_used.txt

ECO_VIEWS_DIR    := $(ECO_BUILD)/views
ECO_CHECKS       := $(ECO_BUILD)/checks
ECO_SCAN_DIR     := $(ECO_BUILD)/scan
ECO_XOR_DIR      := $(ECO_BUILD)/xor
ECO_XOR_REPORT   := $(ECO_FINAL_DIR)/gds_xor.txt

ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_RUN    := $(BUILD)/signoff/$(TOP)_eco

.PHONY: eco-views eco-views-model eco-views-update eco-abstract-check eco-model-check
.PHONY: eco-scan-shift eco-xcheck eco-rules-check eco-clock-check eco-spare-check eco-xor
.PHONY: signoff-eco fault-eco-clock-leaf fault-eco-spare-removed

# ============================================================================
# Hand-off views
# ============================================================================
# The recipes of make/views.mk, on L10's database and DEF. The views wait
# for both files and never start the layout.
ECO_VIEW_VARS = VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DEF=$(ECO_FINAL_DEF) \
                VIEWS_AFTER="$(ECO_RESULTS)/6_final.odb $(ECO_FINAL_DEF)" SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) \
                VIEWS_CONFIG=$(ECO_SIGNOFF_CONFIG)

eco-views:
	$(MAKE) --no-print-directory views $(ECO_VIEW_VARS)

# One model again: make eco-views-model VIEW_MODE=func VIEW_CORNER=slow
eco-views-model:
	$(MAKE) --no-print-directory views-model $(ECO_VIEW_VARS)

eco-views-update:
	mkdir -p $(COMMITTED_VIEWS)/eco
	$(MAKE) --no-print-directory views-update $(ECO_VIEW_VARS) COMMITTED_VIEWS=$(COMMITTED_VIEWS)/eco

eco-abstract-check:
	$(MAKE) --no-print-directory abstract-check $(ECO_VIEW_VARS)

eco-model-check:
	$(MAKE) --no-print-directory model-check $(ECO_VIEW_VARS)

# ============================================================================
# Checks of the patched RTL and of L10
# ============================================================================
eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_NETLIST) SCAN_DIR=$(ECO_SCAN_DIR) SCAN_USED=$(ECO_SPARES_USED)

eco-xcheck:
	$(MAKE) --no-print-directory xcheck xcheck-netlist DESIGN=$(ECO_DESIGN) \
	  XCHECK_NETLIST=$(ECO_NETLIST) XCHECK_DIR=$(ECO_CHECKS)/xcheck

eco-rules-check:
	$(PYTHON) scripts/check_rules.py $(ECO_FINAL_DEF) flow/config.mk

eco-clock-check:
	mkdir -p $(ECO_CHECKS)
	DATABASE=$(ECO_RESULTS)/6_final.odb SDC=$(ECO_RESULTS)/6_final.sdc RCX_RULES=$(RCX_RULES) \
	  SLOW_LIBS="$(SLOW_LIBS)" TYP_LIBS="$(TYP_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  REPORT=$(ECO_CHECKS)/clocks.rpt $(LAYOUT_RUN) scripts/check_clocks.tcl

# L10's spares against L9's plan, less the spares that the ECO connected.
# Only the final database is checked: the earlier stages are L9's own.
eco-spare-check:
	mkdir -p $(ECO_CHECKS)
	status=0; \
	DATABASE=$(ECO_RESULTS)/6_final.odb SDC=$(ECO_RESULTS)/6_final.sdc PLAN=$(SPARE_PLAN) USED=$(ECO_SPARES_USED) \
	  MODULE="$(call flow_setting,SPARE_MODULE)" DISTANCE="$(call flow_setting,SPARE_DISTANCE)" LIBS="$(SLOW_LIBS)" \
	  STAGE=eco_6_final REPORT=$(ECO_CHECKS)/spares_6_final.rpt \
	  $(LAYOUT_RUN) scripts/check_spares.tcl > $(ECO_CHECKS)/spares_6_final.log 2>&1 || status=1; \
	grep -h "^MISS" $(ECO_CHECKS)/spares_6_final.log || true; \
	grep -h "^spare-check" $(ECO_CHECKS)/spares_6_final.log || { echo "spare-check eco_6_final: FAIL (no verdict)"; status=1; }; \
	exit $$status

# ============================================================================
# Mask layers changed from L9
# ============================================================================
# A record for the mask order, not a sign-off check. It fails when a layer
# other than metal or via differs, or when either GDS can't be read.
KLAYOUT_PYTHON   ?= $(PYTHON)
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

eco-xor:
	mkdir -p $(ECO_XOR_DIR)
	rm -f $(ECO_XOR_REPORT)
	$(KLAYOUT_PYTHON) scripts/gds_xor.py --before $(FINAL_GDS) --after $(ECO_FINAL_GDS) \
	  --layers $(LAYER_PROPERTIES) --threads $(THREADS) --report $(ECO_XOR_REPORT) \
	  2>&1 | tee $(ECO_XOR_DIR)/xor.log

# ============================================================================
# Planted faults of L10
# ============================================================================
# Only a copy of the build may run these.
fault-eco-clock-leaf:
	DATABASE=$(ECO_RESULTS)/6_final.odb $(LAYOUT_RUN) tests/faults/clock_leaf_delay.tcl

# The first spare NAND by name lies in a bypass module, which the ECO of the
# link domain leaves unused.
fault-eco-spare-removed:
	DATABASE=$(ECO_RESULTS)/6_final.odb $(LAYOUT_RUN) tests/faults/spare_removed.tcl

# ============================================================================
# Sign-off of L10
# ============================================================================
# The layout, its views, the own checks on it, every sign-off check, and
# then the timing models against that run and the mask record. Its outputs
# stay apart from release 1.2's.
ECO_SIGNOFF_FLAGS ?=

signoff-eco: layout
	$(MAKE) eco-layout
	$(MAKE) eco-views
	$(MAKE) eco-scan-shift
	$(MAKE) eco-xcheck
	$(MAKE) eco-rules-check eco-clock-check eco-abstract-check eco-spare-check
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_RUN) -j $(THREADS) $(ECO_SIGNOFF_FLAGS)
	$(MAKE) eco-model-check
	$(MAKE) eco-xor

# The kit's density deck and extra DRC rules on L10's GDS, by the recipe of
# make drc-extra on a copy of the ECO's configuration
.PHONY: eco-drc-extra
eco-drc-extra:
	$(MAKE) --no-print-directory drc-extra SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) \
	  DRC_EXTRA_CONFIG=$(BUILD)/drc_extra_eco/$(TOP)_eco_drc_extra.toml \
	  DRC_EXTRA_OUT=$(BUILD)/signoff/$(TOP)_eco.drc_extra

# ============================================================================
# Picture of the patched area
# ============================================================================
# Drawn from L10's final DEF, as layout-images draws the base layout.
ECO_IMAGE     := doc/images/$(TOP)_eco_area.png
ECO_IMAGE_DIR := $(CURDIR)/$(ECO_BUILD)/image

.PHONY: eco-image
eco-image:
	test -f $(ECO_FINAL_DIR)/$(TOP).def || { echo "eco-image: run make eco-layout first"; exit 1; }
	mkdir -p $(ECO_IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen ECO_DEF=$(CURDIR)/$(ECO_FINAL_DIR)/$(TOP).def \
	  ECO_SPARES=$(CURDIR)/$(ECO_FINAL_DIR)/spares_used.txt ECO_FREED=$(ECO_LAYOUT_DIR)/freed_gates.txt \
	  ECO_PATCHED=$(ECO_LAYOUT_DIR)/patched_nets.txt ECO_RELEASED=$(ECO_LAYOUT_DIR)/released_nets.txt \
	  ECO_IMAGE=$(CURDIR)/$(ECO_IMAGE) \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=2 LOG_DIR=$(ECO_IMAGE_DIR) \
	  run OPENROAD_EXE=$$(command -v openroad) RUN_SCRIPT=$(CURDIR)/eco/area_image.tcl RUN_LOG_NAME_STEM=area_image
