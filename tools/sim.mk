# ============================================================================
# sim.mk : simulator runs of the scan shift and reset checks
# ============================================================================
# Included by the Makefile after tools.mk. Each run builds and simulates in
# one call, in four states, and exits 1 on $error or $fatal.

POPPY       ?= poppy
SIM_THREADS ?= $(THREADS)

SIM_RUN = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +define+FUNCTIONAL

# Top modules, defines and include folders of a run, for the make files
# outside this folder
sim_tops    = $(addprefix --top ,$(1))
sim_defines = $(addprefix +define+,$(1))
sim_incdirs = $(addprefix +incdir+,$(1))

# Kit cell and SRAM models; the SRAM models' functional branch needs
# FUNCTIONAL. Each SRAM kind of SRAM_MACROS brings its own model and the
# behavioural core of its port count (the two-port core is the ideal one).
sram_core  = $(firstword $(wildcard $(SRAM_KIT)/verilog/RM_IHPSG13_$(word 3,$(subst _, ,$(1)))_core_behavioral_bm_bist*.v))
SIM_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/verilog/$(macro).v $(call sram_core,$(macro)))

SCAN_NETLIST   ?= $(PLACED_NETLIST)
SCAN_DIR       ?= $(BUILD)/s/scan
SCAN_DOMAINS   ?= link_clk,link_clk,link_clk,link_clk,link_clk,pix_clk,pix_clk,byp_clk
SCAN_USED      ?=
SCAN_TRACE_ARGS = $(if $(SCAN_USED),--used-spares $(SCAN_USED))
XCHECK_DIR     ?= $(BUILD)/s/xcheck
XCHECK_NETLIST ?= $(SYNTH_NETLIST)

# ============================================================================
# Scan shift through every chain
# ============================================================================
# The trace and the simulation both run, so that a broken chain shows in
# each; either one failing fails the target.
.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/chains.json $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/trace.log $(SCAN_DIR)/sim.log
	status=0; \
	$(PYTHON) scripts/scan_trace.py --netlist $(SCAN_NETLIST) --top $(TOP) $(SCAN_TRACE_ARGS) \
	  --liberty $(STDCELL_SLOW_LIB) $(addprefix --liberty ,$(SRAM_SLOW_LIB)) --domains $(SCAN_DOMAINS) \
	  --json $(SCAN_DIR)/chains.json --header $(SCAN_DIR)/scan_chains.svh \
	  2>&1 | tee $(SCAN_DIR)/trace.log || status=1; \
	$(SIM_RUN) -nospecify +incdir+$(SCAN_DIR) $(SIM_MODELS) $(SCAN_NETLIST) \
	  tests/scan/scan_shift_tb.sv --top scan_shift_tb 2>&1 | tee $(SCAN_DIR)/sim.log || status=1; \
	grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/sim.log || status=1; \
	exit $$status

# ============================================================================
# Control outputs known after reset, from all-X
# ============================================================================
.PHONY: xcheck xcheck-netlist
xcheck: $(RTL_FILES) tests/xcheck/xcheck_reset_tb.sv
	mkdir -p $(XCHECK_DIR)
	rm -f $(XCHECK_DIR)/rtl.log
	$(SIM_RUN) $(SIM_MODELS) $(RTL_FILES) tests/xcheck/xcheck_reset_tb.sv \
	  --top xcheck_reset_tb 2>&1 | tee $(XCHECK_DIR)/rtl.log
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/rtl.log

xcheck-netlist: $(XCHECK_NETLIST) tests/xcheck/xcheck_reset_tb.sv
	mkdir -p $(XCHECK_DIR)
	rm -f $(XCHECK_DIR)/netlist.log
	$(SIM_RUN) -nospecify $(SIM_MODELS) $(XCHECK_NETLIST) tests/xcheck/xcheck_reset_tb.sv \
	  --top xcheck_reset_tb 2>&1 | tee $(XCHECK_DIR)/netlist.log
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/netlist.log
