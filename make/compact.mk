# ============================================================================
# compact.mk : the compact derivative, release 1.3's function re-laid
# ============================================================================
# Included by the Makefile after make/eco.mk. The derivative is laid out
# anew from its own synthesis of the patched RTL, in a build folder of its
# own, by the Makefile's recipes with the variables below. Any of them runs
# as compact-TARGET, such as compact-layout or compact-rules-check.

COMPACT_BUILD   := $(BUILD)/compact
COMPACT_DESIGN  := $(COMPACT_BUILD)/eco/src/design.json
COMPACT_CONFIG  := signoff/$(TOP)_compact.toml
COMPACT_RUN     := $(BUILD)/signoff/$(TOP)_compact
COMPACT_FINAL   := $(COMPACT_BUILD)/final

COMPACT_VARS = BUILD=$(COMPACT_BUILD) DESIGN=$(COMPACT_DESIGN) FLOW_CONFIG=flow/config_compact.mk \
               FLOW_CONFIG_FILES="flow/config.mk flow/floorplan_compact.tcl flow/spare_cells_legal.tcl" \
               SIGNOFF_CONFIG=$(COMPACT_CONFIG) SIGNOFF_RUN=$(COMPACT_RUN) COMMITTED_VIEWS=views/compact \
               ABSTRACT_ORDER=views/$(TOP).lef POWER_RUN=$(COMPACT_RUN) POWER_RECORD=runs/power_breakdown_compact.rst

.PHONY: compact-src signoff-compact

# The patched copy of the RTL and testbench, made as make eco-src makes
# release 1.3's, in the derivative's folder so that the two never share one.
compact-src:
	$(MAKE) --no-print-directory eco-src BUILD=$(COMPACT_BUILD)

compact-%: compact-src
	$(MAKE) --no-print-directory $* $(COMPACT_VARS)

# The layout, its views, the own checks on it, every sign-off check, and
# then the timing models against that run. COMPACT_SIGNOFF_FLAGS=--release
# makes that run the derivative's release run.
COMPACT_SIGNOFF_FLAGS ?=

signoff-compact: compact-src
	$(MAKE) --no-print-directory compact-layout
	$(MAKE) --no-print-directory compact-views
	$(MAKE) --no-print-directory compact-floorplan-check
	$(MAKE) --no-print-directory compact-scan-shift SCAN_NETLIST=$(COMPACT_FINAL)/$(TOP).v
	$(MAKE) --no-print-directory compact-xcheck compact-xcheck-netlist XCHECK_NETLIST=$(COMPACT_FINAL)/$(TOP).v
	$(MAKE) --no-print-directory compact-rules-check compact-clock-check compact-abstract-check compact-spare-check
	signoff run $(COMPACT_CONFIG) --out $(COMPACT_RUN) -j $(THREADS) $(COMPACT_SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory compact-model-check

# Pictures of the routed derivative, beside those of the full-size block
COMPACT_REPORTS := $(COMPACT_BUILD)/flow/reports/ihp-sg13g2/$(TOP)/base

.PHONY: compact-images
compact-images:
	$(MAKE) --no-print-directory compact-layout-images
	cp $(COMPACT_REPORTS)/6_routed.png doc/images/$(TOP)_compact_layout.png
	cp $(COMPACT_REPORTS)/6_clock_trees.png doc/images/$(TOP)_compact_clock_trees.png
