# ============================================================================
# sp_verify.mk : port comparison of the derivative with release 1.3
# ============================================================================
# Included by the Makefile after make/sp.mk. Release 1.3's patched copy is
# made in build/cmp by make eco-src, the derivative's in build/sp/src by
# make sp-src. Each scenario of tests/sp/sp_compare_tb.sv runs once on each
# copy and twice on release 1.3, and tests/sp/compare_traces.py compares
# the traces.

SP_CMP_BUILD   := $(BUILD)/cmp
SP_REF_SRC     := $(SP_CMP_BUILD)/eco/src
SP_COMPARE_DIR := $(BUILD)/sp/compare
SP_SUMMARY     := $(SP_COMPARE_DIR)/summary.txt
SP_SCENARIOS   ?= workload link_reset pixel_reset lag0 near_full odd_lines lockloss_400 \
                  short_reset_inflight round_trip
SP_TMDS_LAG    := 10
SP_SIM_LIMIT   := 600

# The derivative's three macros are single-port; the packet buffer stays a
# two-port macro, whose models SIM_MODELS brings.
SP_SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SP_DUT_MODELS   = $(SIM_MODELS) $(filter-out $(SIM_MODELS),$(SP_SRAM_MODELS))

SP_BENCH := tb/mhb_tb_pkg.sv tb/mhb_link_source.sv tb/mhb_ecbus_source.sv tb/mhb_tmds_monitor.sv \
            tests/sp/sp_compare_tb.sv

SP_COMPARE = $(PYTHON) tests/sp/compare_traces.py

# ============================================================================
# Traces
# ============================================================================
# $(1) design.json of the copy, $(2) run folder, $(3) label, $(4) models
# and defines. A run that stops early leaves a trace without its END line,
# which the comparison reports.
define sp_traces
	rm -rf $(2)
	mkdir -p $(2)
	files=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)); \
	for scenario in $(SP_SCENARIOS); do \
	  timeout $(SP_SIM_LIMIT) $(SIM_RUN) $(4) $$files $(SP_BENCH) $(call sim_tops,sp_compare_tb) \
	    +scenario=$$scenario +label=$(3) +sp_trace=$(2)/$$scenario.trace > $(2)/$$scenario.log 2>&1 \
	    || echo "sp-compare: $(3) $$scenario ended with an error, see $(2)/$$scenario.log"; \
	done
endef

# $(1) reference folder, $(2) compared folder, $(3) options, $(4) rows file
define sp_compare_all
	status=0; \
	for scenario in $(SP_SCENARIOS); do \
	  $(SP_COMPARE) $(1)/$$scenario.trace $(2)/$$scenario.trace $(3) --summary $(4) \
	    > $(2)/$$scenario.compare 2>&1 || status=1; \
	  tail -n 1 $(2)/$$scenario.compare; \
	done; \
	exit $$status
endef

.PHONY: sp-compare-ref sp-compare sp-compare-fault sp-fault-run sp-ref-src

# Each copy is made again only when a file that it comes from is newer, so
# that a copy in use elsewhere is left alone; a missing source fails here.
SP_REF_INPUTS := design.json $(wildcard rtl/*.sv) $(ECO_PATCHES)

$(SP_REF_SRC)/design.json: $(SP_REF_INPUTS)
	$(MAKE) --no-print-directory eco-src BUILD=$(SP_CMP_BUILD)

$(SP_DESIGN): $(SP_REF_INPUTS) sp/rtl.patch $(SP_NEW)
	$(MAKE) --no-print-directory sp-src

sp-ref-src: $(SP_REF_SRC)/design.json

# ============================================================================
# Release 1.3 against itself
# ============================================================================
# Two separate runs of each scenario must give the same trace.
sp-compare-ref: sp-ref-src
	$(call sp_traces,$(SP_REF_SRC)/design.json,$(SP_COMPARE_DIR)/release_a,release_1_3,$(SIM_MODELS))
	$(call sp_traces,$(SP_REF_SRC)/design.json,$(SP_COMPARE_DIR)/release_b,release_1_3,$(SIM_MODELS))
	rm -f $(SP_SUMMARY).rows
	status=0; \
	( $(call sp_compare_all,$(SP_COMPARE_DIR)/release_a,$(SP_COMPARE_DIR)/release_b,--tmds-lag 0,$(SP_SUMMARY).rows) ) || status=1; \
	$(PYTHON) tests/sp/summary_table.py $(SP_SUMMARY).rows; \
	exit $$status

# ============================================================================
# Release 1.3 against the derivative
# ============================================================================
SP_DUT_SRC ?= $(SP_SRC)
SP_DUT_DIR ?= $(SP_COMPARE_DIR)/derivative

sp-compare: sp-ref-src $(SP_DESIGN)
	$(call sp_traces,$(SP_REF_SRC)/design.json,$(SP_COMPARE_DIR)/release_a,release_1_3,$(SIM_MODELS))
	$(call sp_traces,$(SP_REF_SRC)/design.json,$(SP_COMPARE_DIR)/release_b,release_1_3,$(SIM_MODELS))
	$(call sp_traces,$(SP_DUT_SRC)/design.json,$(SP_DUT_DIR),derivative,$(SP_DUT_MODELS) $(call sim_defines,SP_DERIVATIVE) $(call sim_incdirs,tests/sp))
	rm -f $(SP_SUMMARY).rows
	status=0; \
	( $(call sp_compare_all,$(SP_COMPARE_DIR)/release_a,$(SP_COMPARE_DIR)/release_b,--tmds-lag 0,$(SP_SUMMARY).rows) ) || status=1; \
	( $(call sp_compare_all,$(SP_COMPARE_DIR)/release_a,$(SP_DUT_DIR),--tmds-lag $(SP_TMDS_LAG) --derivative,$(SP_SUMMARY).rows) ) || status=1; \
	$(PYTHON) tests/sp/summary_table.py $(SP_SUMMARY).rows > $(SP_SUMMARY); \
	cat $(SP_SUMMARY); \
	if [ $$status -ne 0 ]; then echo "sp-compare: FAIL"; else echo "sp-compare: PASS"; fi; \
	exit $$status

# ============================================================================
# A planted fault must fail the comparison
# ============================================================================
# Each patch of tests/sp/faults applies to a copy of the derivative's
# sources. The target passes only when every faulted copy fails on a port
# difference, not on a run that did not start.
SP_FAULTS     := $(sort $(wildcard tests/sp/faults/*.patch))
SP_FAULT_DIR  := $(BUILD)/sp/fault

sp-compare-fault: sp-ref-src $(SP_DESIGN)
	test -n "$(SP_FAULTS)" || { echo "sp-compare-fault: no patch in tests/sp/faults"; exit 1; }
	$(call sp_traces,$(SP_REF_SRC)/design.json,$(SP_FAULT_DIR)/release,release_1_3,$(SIM_MODELS))
	status=0; \
	for fault in $(SP_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  copy=$(SP_FAULT_DIR)/$$name/src; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(SP_SRC)/rtl $$copy/; \
	  patch -p1 -s -d $$copy --no-backup-if-mismatch < $$fault || { echo "sp-compare-fault: $$name does not apply"; exit 1; }; \
	  sed 's#"$(SP_SRC)/#"'$$copy'/#' $(SP_SRC)/design.json > $$copy/design.json; \
	  $(MAKE) --no-print-directory sp-fault-run SP_FAULT_COPY=$$copy SP_FAULT_NAME=$$name SP_FAULT_PATCH=$$fault || status=1; \
	done; \
	exit $$status

# One faulted copy: its traces, the comparison expected to fail, and among
# its failures a port difference, or the text that the patch's line
# "Expected failure:" gives.
sp-fault-run:
	$(call sp_traces,$(SP_FAULT_COPY)/design.json,$(SP_FAULT_DIR)/$(SP_FAULT_NAME)/run,derivative,$(SP_DUT_MODELS) $(call sim_defines,SP_DERIVATIVE) $(call sim_incdirs,tests/sp))
	rm -f $(SP_FAULT_DIR)/$(SP_FAULT_NAME)/summary.rows
	dir=$(SP_FAULT_DIR)/$(SP_FAULT_NAME)/run; \
	if ( $(call sp_compare_all,$(SP_FAULT_DIR)/release,$$dir,--tmds-lag $(SP_TMDS_LAG) --derivative,$(SP_FAULT_DIR)/$(SP_FAULT_NAME)/summary.rows) ); then \
	  echo "sp-compare-fault: $(SP_FAULT_NAME) passed the comparison, expected a failure"; exit 1; \
	fi; \
	expected=$$(sed -n 's/^Expected failure: //p' $(SP_FAULT_PATCH)); \
	if [ -n "$$expected" ]; then \
	  grep -hqF "$$expected" $$dir/*.compare \
	    || { echo "sp-compare-fault: $(SP_FAULT_NAME) failed, but without \"$$expected\""; exit 1; }; \
	else \
	  grep -hq "^FAILURE .*: \(tmds\|pll\|bypass\|scan_out\) " $$dir/*.compare \
	    || { echo "sp-compare-fault: $(SP_FAULT_NAME) failed, but on no port difference"; exit 1; }; \
	fi; \
	echo "sp-compare-fault: $(SP_FAULT_NAME) failed the comparison as expected"
