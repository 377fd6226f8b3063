# ============================================================================
# eco_layout.mk : layout L10, the metal-only ECO on L9
# ============================================================================
# Included by make/eco.mk. The result is the flow variant "eco", redone
# only when the base layout's last stamp, the patched synthesis or the
# content of the ECO's scripts changes.

ECO_VARIANT     := eco
ECO_RESULTS     := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)
ECO_LOGS        := $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)
ECO_REPORTS     := $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)
ECO_LAYOUT_DIR  := $(CURDIR)/$(ECO_BUILD)/layout
ECO_FINAL_DIR   := $(ECO_BUILD)/final
ECO_STAMPS      := $(ECO_BUILD)/stamps
ECO_THREADS     ?= 8

ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)

ECO_LAYOUT_INPUTS := eco/deskew_nets.py eco/lock_eco.tcl eco/held_route.tcl eco/def_wires.py \
                     eco/splice.tcl eco/new_paths.tcl eco/moved_nets.py make/eco_layout.mk \
                     flow/fill.json scripts/ci_write_views.tcl \
                     $(wildcard $(ECO_BUILD)/synth/$(TOP).v)
ECO_LAYOUT_DIGEST := $(shell $(PYTHON) -c 'import hashlib, sys; \
  digest = hashlib.sha256(" ".join(sys.argv[1:]).encode()); \
  [digest.update(open(name, "rb").read()) for name in sys.argv[2:]]; \
  print(digest.hexdigest()[:16])' $(notdir $(FINISH_STAMP)) $(ECO_LAYOUT_INPUTS) 2>/dev/null || echo FAILED)
ECO_LAYOUT_STAMP  := $(ECO_STAMPS)/layout.$(ECO_LAYOUT_DIGEST)

.PHONY: eco-layout eco-layout-stages

# The digest reads the patched netlist, so it is taken again in a make of
# its own once synthesis has run.
eco-layout: layout eco-synth
	$(MAKE) --no-print-directory eco-layout-stages

eco-layout-stages: | $(ECO_LAYOUT_STAMP)

$(ECO_LAYOUT_STAMP):
	test "$(ECO_LAYOUT_DIGEST)" != FAILED || { echo "eco-layout: the inputs could not be read"; exit 1; }
	test -f $(ECO_BUILD)/synth/$(TOP).v || { echo "eco-layout: run make eco-synth first"; exit 1; }
	rm -f $(ECO_STAMPS)/layout.*
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_LAYOUT_DIR) $(ECO_FINAL_DIR)
	mkdir -p $(ECO_RESULTS) $(ECO_LAYOUT_DIR) $(ECO_FINAL_DIR) $(ECO_STAMPS)
	$(PYTHON) eco/deskew_nets.py --netlist $(FINAL_DIR)/$(TOP).v --liberty $(STDCELL_SLOW_LIB) \
	  --output $(ECO_LAYOUT_DIR)/deskew_nets.tcl | tee $(ECO_LAYOUT_DIR)/deskew_nets.log
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/lock_eco.tcl RUN_LOG_NAME_STEM=6_1_eco_edit \
	  ECO_BASE_DATABASE=$(FLOW_RESULTS)/6_final.odb ECO_BASE_SDC=$(FLOW_RESULTS)/6_final.sdc \
	  ECO_SPARE_PLAN=$(SPARE_PLAN) ECO_NET_MAP=$(ECO_LAYOUT_DIR)/deskew_nets.tcl \
	  ECO_WORK=$(ECO_LAYOUT_DIR)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/held_route.tcl RUN_LOG_NAME_STEM=6_1_eco_route \
	  ECO_WORK=$(ECO_LAYOUT_DIR)
	$(PYTHON) eco/def_wires.py --def $(ECO_LAYOUT_DIR)/routed.def \
	  --nets $(ECO_LAYOUT_DIR)/patched_nets.txt $(ECO_LAYOUT_DIR)/released_nets.txt \
	  --fill-config flow/fill.json --output $(ECO_LAYOUT_DIR)/wires.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/splice.tcl RUN_LOG_NAME_STEM=6_1_eco_splice \
	  ECO_WORK=$(ECO_LAYOUT_DIR)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	DATABASE=$(ECO_RESULTS)/6_final.odb DEF=$(ECO_FINAL_DIR)/$(TOP).def NETLIST=$(ECO_FINAL_DIR)/$(TOP).v \
	  $(LAYOUT_RUN) scripts/ci_write_views.tcl 2>&1 | tee $(ECO_FINAL_DIR)/views.log
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_DIR)/$(TOP).gds
	cp $(ECO_LAYOUT_DIR)/spares_used.txt $(ECO_FINAL_DIR)/spares_used.txt
	$(PYTHON) eco/moved_nets.py --base $(FINAL_DEF) --eco $(ECO_FINAL_DIR)/$(TOP).def \
	  --patched $(ECO_LAYOUT_DIR)/patched_nets.txt --released $(ECO_LAYOUT_DIR)/released_nets.txt \
	  --report $(ECO_LAYOUT_DIR)/moved_nets.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/new_paths.tcl RUN_LOG_NAME_STEM=6_2_eco_paths \
	  ECO_WORK=$(ECO_LAYOUT_DIR)
	cat $(ECO_REPORTS)/6_timing.rpt $(ECO_LAYOUT_DIR)/new_paths.rpt
	touch $@
