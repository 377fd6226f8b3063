# ============================================================================
# tools.mk : synthesis, layout and equivalence tools of the flow
# ============================================================================
# Included by the Makefile after it has set the design's files and folders.
# Only this folder names the tools, so that another tool set replaces it.

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# Layout tool for the flow and for the project's own layout scripts
# The tree builder's skew bound and the router's per-net layer range are the
# tool's own; the flow settings reach them through these two variables.
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYPNR) 'CTS_TOOL_ARGS=-max_skew $$(CTS_MAX_SKEW)' \
                 CLOCK_TRUNK_TCL=$(CURDIR)/tools/clock_trunks.tcl
LAYOUT_RUN     = $(LAYPNR) -exit

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_LIBS = $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)
SYNTH_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

define SYNTH_COMMANDS
SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(SYNTH_DIR) \
SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_THREADS=$(THREADS) \
  $(GATESYN) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
grep -h "FLOW-040\|SDC-002" $(SYNTH_DIR)/synth.log || true
cat $(SYNTH_DIR)/cells.rpt
endef

# ============================================================================
# Equivalence of the placed netlist with the RTL
# ============================================================================
# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder behind build/, with its inputs one level down.
EQCHECK_DIR    = $(realpath $(BUILD))/eqcheck
EQCHECK_BUDGET = 900

.PHONY: equiv
equiv: | $(PLACE_STAMP)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top $(TOP) --lib $(STDCELL_SLOW_LIB) $(addprefix --lib ,$(SRAM_SLOW_LIB)) \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/in/reference.findings \
	  -o $(EQCHECK_DIR)/in/reference.v $(RTL_FILES) 2>&1 | tee $(EQCHECK_DIR)/reference.log
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	$(PYTHON) tools/eqcheck_job.py --folder $(EQCHECK_DIR) --top $(TOP) \
	  --netlist $(PLACED_NETLIST) --remove-port scan_out \
	  --lib $(STDCELL_SLOW_LIB) $(addprefix --lib ,$(SRAM_SLOW_LIB)) \
	  --clock link_clk --clock pix_clk --clock byp_clk --constant scan_en=0 \
	  --hints in/stages --threads $(THREADS) --budget $(EQCHECK_BUDGET)
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log

# ============================================================================
# Messages the layout recipes look for
# ============================================================================
# Global routing printed the first when it ended with overflow, and the
# second when its incremental passes after the repairs left overflow.
ROUTE_OVERFLOW_MESSAGE = GRT-9016\|GRT-1288
