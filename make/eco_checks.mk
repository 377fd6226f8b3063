# ============================================================================
# eco_checks.mk : sign-off of release 1.3's level
# ============================================================================
# Included by make/eco.mk after make/eco_layout.mk.

# The layout, its views, the own checks on it, every sign-off check, and
# then the timing models against that run. ECO_SIGNOFF_FLAGS passes flags
# such as --record or --release to the sign-off run.
ECO_SIGNOFF_FLAGS ?=

.PHONY: signoff-eco

signoff-eco: eco-src
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory eco-floorplan-check
	$(MAKE) --no-print-directory eco-scan-shift SCAN_NETLIST=$(ECO_FINAL)/$(TOP).v
	$(MAKE) --no-print-directory eco-xcheck eco-xcheck-netlist XCHECK_NETLIST=$(ECO_FINAL)/$(TOP).v
	$(MAKE) --no-print-directory eco-rules-check eco-clock-check eco-abstract-check eco-spare-check
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_RUN) -j $(THREADS) $(ECO_SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-model-check
