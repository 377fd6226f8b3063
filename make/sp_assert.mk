# ============================================================================
# sp_assert.mk : assertions on the derivative's line buffer
# ============================================================================
# Included last by the Makefile. The checker runs as a second top module
# beside the comparison bench's scenarios and beside its own bench, on a
# copy of the derivative's sources in build/sp_assert, so that a new
# make sp-src cannot change the sources under a run. The faulted copies are
# made from the same copy as the unmodified run that they are compared with.

SP_ASSERT_DIR      := $(BUILD)/sp_assert
SP_ASSERT_CHECKER  := tests/sp/checker/mhb_sp_checker.sv
SP_ASSERT_SUMMARY   = $(PYTHON) tests/sp/checker/assert_summary.py
SP_ASSERT_FAULTS   := $(sort $(wildcard tests/sp/checker/faults/*.patch))
SP_ASSERT_LIMIT    := 300

SP_ASSERT_SCENARIOS ?= workload link_reset pixel_reset lag0 near_full odd_lines lockloss_400 \
                       short_reset_inflight round_trip
SP_ASSERT_OWN       ?= hold kept

# the derivative's single-port macros beside the kit models of SIM_MODELS
SP_ASSERT_MACRO  := RM_IHPSG13_1P_512x64_c2_bm_bist
SP_ASSERT_MODELS  = $(SIM_MODELS) $(filter-out $(SIM_MODELS),$(SRAM_KIT)/verilog/$(SP_ASSERT_MACRO).v \
                    $(call sram_core,$(SP_ASSERT_MACRO)))

SP_ASSERT_SOURCES := tb/mhb_tb_pkg.sv tb/mhb_link_source.sv tb/mhb_ecbus_source.sv
SP_ASSERT_COMPARE := $(SP_ASSERT_SOURCES) tb/mhb_tmds_monitor.sv tests/sp/sp_compare_tb.sv
SP_ASSERT_BENCH   := $(SP_ASSERT_SOURCES) tests/sp/checker/sp_checker_tb.sv

.PHONY: sp-assert sp-assert-faults sp-assert-src sp-assert-run

# ============================================================================
# Sources
# ============================================================================
# make sp-src runs only when build/sp/src is missing or older than a file
# that it is made from.
SP_ASSERT_INPUTS := sp/rtl.patch $(wildcard sp/rtl/*.sv) $(ECO_PATCHES) $(wildcard rtl/*.sv) design.json

sp-assert-src:
	if [ ! -f $(SP_DESIGN) ] || [ -n "$$(find $(SP_ASSERT_INPUTS) -newer $(SP_DESIGN))" ]; then \
	  $(MAKE) --no-print-directory sp-src; \
	fi
	test -f $(SP_DESIGN)

# ============================================================================
# One copy, every scenario
# ============================================================================
# SP_ASSERT_COPY holds rtl/ and design.json, SP_ASSERT_RUN takes the logs.
# Each log ends with the simulator's exit code.
SP_ASSERT_COPY ?= $(SP_ASSERT_DIR)/clean
SP_ASSERT_RUN  ?= $(SP_ASSERT_COPY)/run

sp-assert-run:
	rm -rf $(SP_ASSERT_RUN)
	mkdir -p $(SP_ASSERT_RUN)
	files=$$($(PYTHON) -c 'import json, sys; print(" ".join(f.replace(sys.argv[2], sys.argv[3]) for f in json.load(open(sys.argv[1]))["files"]))' \
	  $(SP_ASSERT_COPY)/design.json $(SP_SRC)/rtl/ $(SP_ASSERT_COPY)/rtl/); \
	for file in $$files; do \
	  case $$file in $(SP_ASSERT_COPY)/rtl/*) ;; *) echo "sp-assert-run: $$file is not in the copy"; exit 1;; esac; \
	  test -f $$file || { echo "sp-assert-run: $$file is missing"; exit 1; }; \
	done; \
	for scenario in $(SP_ASSERT_SCENARIOS); do \
	  code=0; \
	  timeout $(SP_ASSERT_LIMIT) $(SIM_RUN) $(SP_ASSERT_MODELS) $$files $(SP_ASSERT_COMPARE) $(SP_ASSERT_CHECKER) \
	    $(call sim_defines,SP_DERIVATIVE) $(call sim_incdirs,tests/sp) $(call sim_tops,sp_compare_tb mhb_sp_checker) \
	    +scenario=$$scenario +label=derivative +sp_trace=$(SP_ASSERT_RUN)/$$scenario.trace \
	    > $(SP_ASSERT_RUN)/$$scenario.log 2>&1 || code=$$?; \
	  echo "exit $$code" >> $(SP_ASSERT_RUN)/$$scenario.log; \
	done; \
	for scenario in $(SP_ASSERT_OWN); do \
	  code=0; \
	  timeout $(SP_ASSERT_LIMIT) $(SIM_RUN) $(SP_ASSERT_MODELS) $$files $(SP_ASSERT_BENCH) $(SP_ASSERT_CHECKER) \
	    $(call sim_defines,SP_CHECK_DUT=sp_checker_tb.dut) $(call sim_tops,sp_checker_tb mhb_sp_checker) \
	    +scenario=$$scenario > $(SP_ASSERT_RUN)/own_$$scenario.log 2>&1 || code=$$?; \
	  echo "exit $$code" >> $(SP_ASSERT_RUN)/own_$$scenario.log; \
	done

# ============================================================================
# Unmodified derivative
# ============================================================================
sp-assert: sp-assert-src
	rm -rf $(SP_ASSERT_DIR)/clean
	mkdir -p $(SP_ASSERT_DIR)/clean
	cp -r $(SP_SRC)/rtl $(SP_DESIGN) $(SP_ASSERT_DIR)/clean/
	$(MAKE) --no-print-directory sp-assert-run SP_ASSERT_COPY=$(SP_ASSERT_DIR)/clean
	$(SP_ASSERT_SUMMARY) $(SP_ASSERT_DIR)/clean/run/*.log | tee $(SP_ASSERT_DIR)/summary.txt

# ============================================================================
# Planted faults
# ============================================================================
# Each patch names on its second line the assertion that must fire on its
# copy, in a scenario where the unmodified copy leaves it quiet, so that an
# assertion that already fires there cannot pass for its fault. The target
# passes only if every fault is caught.
sp-assert-faults: sp-assert-src
	test -n "$(SP_ASSERT_FAULTS)" || { echo "sp-assert-faults: no patch in tests/sp/checker/faults"; exit 1; }
	rm -rf $(SP_ASSERT_DIR)/base
	mkdir -p $(SP_ASSERT_DIR)/base
	cp -r $(SP_SRC)/rtl $(SP_DESIGN) $(SP_ASSERT_DIR)/base/
	$(MAKE) --no-print-directory sp-assert-run SP_ASSERT_COPY=$(SP_ASSERT_DIR)/base
	rm -f $(SP_ASSERT_DIR)/faults.txt
	status=0; \
	for fault in $(SP_ASSERT_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  copy=$(SP_ASSERT_DIR)/faults/$$name; \
	  expected=$$(sed -n 's/^expected assertion: //p' $$fault); \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(SP_ASSERT_DIR)/base/rtl $(SP_ASSERT_DIR)/base/design.json $$copy/; \
	  if [ -z "$$expected" ]; then \
	    echo "$$name: no expected assertion in the patch" | tee -a $(SP_ASSERT_DIR)/faults.txt; status=1; continue; \
	  fi; \
	  if ! patch -p1 -s -d $$copy --no-backup-if-mismatch < $$fault; then \
	    echo "$$name: does not apply" | tee -a $(SP_ASSERT_DIR)/faults.txt; status=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory sp-assert-run SP_ASSERT_COPY=$$copy > $$copy/make.log 2>&1 \
	    || echo "$$name: the runs did not all start, see $$copy/make.log"; \
	  $(SP_ASSERT_SUMMARY) --expect $$expected --baseline $(SP_ASSERT_DIR)/base/run --label $$name $$copy/run/*.log \
	    | tee -a $(SP_ASSERT_DIR)/faults.txt || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "sp-assert-faults: FAIL"; else echo "sp-assert-faults: PASS"; fi; \
	exit $$status
