# ============================================================================
# faults.mk : layout-tool steps of the planted faults
# ============================================================================
# Included by the Makefile after its flow, layout tool and check variables.

.PHONY: fault-clock-leaf fault-spare-removed

# A delay cell on one link-clock leaf of the routed database, rerouted in
# place. Only a copy of the build may run this.
fault-clock-leaf:
	DATABASE=$(FLOW_RESULTS)/6_final.odb $(LAYOUT_RUN) tests/faults/clock_leaf_delay.tcl

# One spare gate removed from the final database. Only a copy of the build
# may run this.
fault-spare-removed:
	DATABASE=$(FLOW_RESULTS)/6_final.odb $(LAYOUT_RUN) tests/faults/spare_removed.tcl
