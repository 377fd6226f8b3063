# ============================================================================
# sp.mk : the single-port derivative, release 1.3's function on 1P macros
# ============================================================================
# Included by the Makefile after make/compact.mk. The derivative's sources
# are release 1.3's patched copy (eco/*.patch) with the patch and new
# modules of sp/ on top, made in build/sp/src; the derivative is laid out
# from its own synthesis in build/sp. Any of the Makefile's targets runs on
# it as sp-TARGET.

SP_BUILD  := $(BUILD)/sp
SP_SRC    := $(SP_BUILD)/src
SP_DESIGN := $(SP_SRC)/design.json
SP_NEW    := $(sort $(wildcard sp/rtl/*.sv))

.PHONY: sp-src

# The copy is made afresh each time, as make eco-src makes release 1.3's.
sp-src:
	test -n "$(ECO_PATCHES)" || { echo "sp-src: no patch in eco/"; exit 1; }
	test -n "$(SP_NEW)" || { echo "sp-src: no module in sp/rtl/"; exit 1; }
	rm -rf $(SP_SRC)
	mkdir -p $(SP_SRC)/tests
	cp -r design.json rtl tb model $(SP_SRC)/
	cp -r tests/cases $(SP_SRC)/tests/
	for patch in $(ECO_PATCHES) sp/rtl.patch; do \
	  patch -p1 -s -d $(SP_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $(SP_NEW) $(SP_SRC)/rtl/
	$(PYTHON) scripts/eco_design.py $(SP_SRC)

# ============================================================================
# Layout and checks
# ============================================================================
# The derivative is laid out from its own synthesis in build/sp by the
# Makefile's recipes with the variables below; any target runs as
# sp-TARGET, such as sp-layout or sp-rules-check. Another arrangement runs
# from its own settings in its own folder, as in
# make sp-place SP_FLOW_CONFIG=flow/config_sp_middle.mk SP_LAYOUT_BUILD=build/sp_middle.
SP_CONFIG       := signoff/$(TOP)_sp.toml
SP_RUN          := $(BUILD)/signoff/$(TOP)_sp
SP_FLOW_CONFIG  ?= flow/config_sp.mk
SP_LAYOUT_BUILD ?= $(SP_BUILD)
SP_FINAL        := $(SP_LAYOUT_BUILD)/final

SP_VARS = BUILD=$(SP_LAYOUT_BUILD) DESIGN=$(SP_DESIGN) FLOW_CONFIG=$(SP_FLOW_CONFIG) \
          FLOW_SDC=constraints/$(TOP)_sp_flow.sdc MODE_SDC_EXTRA=constraints/$(TOP)_sp.sdc \
          FLOW_CONFIG_FILES="flow/config.mk flow/config_sp.mk flow/floorplan_sp.tcl flow/spare_cells_legal.tcl" \
          SIGNOFF_CONFIG=$(SP_CONFIG) SIGNOFF_RUN=$(SP_RUN) COMMITTED_VIEWS=views/sp \
          ABSTRACT_ORDER=views/$(TOP).lef POWER_RUN=$(SP_RUN) POWER_RECORD=runs/power_breakdown_sp.rst

.PHONY: signoff-sp sp-images sp-bench

# The derivative's bench, mutants and coverage, as the base's bench target
sp-bench: sp-src
	signoff run $(SP_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/$(TOP)_sp.bench -j $(THREADS)

sp-%: sp-src
	$(MAKE) --no-print-directory $* $(SP_VARS)

# The layout, its views, the own checks on it, every sign-off check, and
# then the timing models against that run. SP_SIGNOFF_FLAGS=--release makes
# that run the derivative's release run.
SP_SIGNOFF_FLAGS ?=

signoff-sp: sp-src
	$(MAKE) --no-print-directory sp-layout
	$(MAKE) --no-print-directory sp-views
	$(MAKE) --no-print-directory sp-floorplan-check
	$(MAKE) --no-print-directory sp-scan-shift SCAN_NETLIST=$(SP_FINAL)/$(TOP).v
	$(MAKE) --no-print-directory sp-xcheck sp-xcheck-netlist XCHECK_NETLIST=$(SP_FINAL)/$(TOP).v
	$(MAKE) --no-print-directory sp-rules-check sp-clock-check sp-abstract-check sp-spare-check
	signoff run $(SP_CONFIG) --out $(SP_RUN) -j $(THREADS) $(SP_SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory sp-model-check

# Pictures of the routed derivative, beside those of the other layouts
SP_REPORTS := $(SP_LAYOUT_BUILD)/flow/reports/ihp-sg13g2/$(TOP)/base

sp-images:
	$(MAKE) --no-print-directory sp-layout-images
	cp $(SP_REPORTS)/6_routed.png doc/images/$(TOP)_sp_layout.png
	cp $(SP_REPORTS)/6_clock_trees.png doc/images/$(TOP)_sp_clock_trees.png
