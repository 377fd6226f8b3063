# ============================================================================
# eco_layout.mk : release 1.3's function laid out at full size
# ============================================================================
# Included by make/eco.mk. The patched copy is laid out from its own
# synthesis in build/eco by the Makefile's recipes, in release 1.2's outline
# and flow settings. Any of them runs as eco-TARGET, such as eco-layout or
# eco-rules-check.

ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_RUN    := $(BUILD)/signoff/$(TOP)_eco
ECO_FINAL          := $(ECO_BUILD)/final

ECO_VARS = BUILD=$(ECO_BUILD) DESIGN=$(ECO_DESIGN) \
           SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) COMMITTED_VIEWS=views/eco \
           ABSTRACT_ORDER=views/$(TOP).lef POWER_RUN=$(ECO_SIGNOFF_RUN) POWER_RECORD=runs/power_breakdown_eco.rst

eco-%: eco-src
	$(MAKE) --no-print-directory $* $(ECO_VARS)

# Pictures of the routed layout, beside those of release 1.2's
ECO_REPORTS := $(ECO_BUILD)/flow/reports/ihp-sg13g2/$(TOP)/base

.PHONY: eco-images
eco-images:
	$(MAKE) --no-print-directory eco-layout-images
	cp $(ECO_REPORTS)/6_routed.png doc/images/$(TOP)_eco_layout.png
	cp $(ECO_REPORTS)/6_clock_trees.png doc/images/$(TOP)_eco_clock_trees.png
