# ============================================================================
# sim.mk : simulator runs of the scan shift and reset checks
# ============================================================================
# Included by the Makefile after tools.mk. Each run builds and simulates in
# one call, in four states, and exits 1 on $error or $fatal.

POPPY       ?= poppy
SIM_THREADS ?= $(THREADS)

SIM_RUN = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +define+FUNCTIONAL

# Kit cell and SRAM models; the SRAM model's functional branch needs FUNCTIONAL.
SIM_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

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
	  --liberty $(STDCELL_SLOW_LIB) --liberty $(SRAM_SLOW_LIB) --domains $(SCAN_DOMAINS) \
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
