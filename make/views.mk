# ============================================================================
# views.mk : hand-off views, their committed copies and their checks
# ============================================================================
# Included by the Makefile after its flow, layout tool and sign-off
# variables. The base layout's views are the default; another layout's come
# from the same recipes with the layout variables below given to make.

VIEWS_DIR       := $(BUILD)/views
VIEWS_WORK      := $(VIEWS_DIR)/work
COMMITTED_VIEWS := views
VIEW_MODELS     := func_slow func_typ func_fast shift_slow shift_fast

# Cell views as the flow reads them, which the models are written with
FLOW_PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_LIBS_slow  := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call sram_views,lib,_slow_1p08V_125C.lib)
VIEW_LIBS_typ   := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call sram_views,lib,_typ_1p20V_25C.lib)
VIEW_LIBS_fast  := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call sram_views,lib,_fast_1p32V_m55C.lib)
VIEW_TECH_LEF   := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef
VIEW_CELL_LEFS  := $(VIEW_TECH_LEF) $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(call sram_views,lef,.lef)
RULES_TCL       := $(FLOW_WORK)/objects/ihp-sg13g2/$(TOP)/base/manufacturing_rules.tcl

# Layout the views are written from, and the sign-off run of that layout
VIEWS_RESULTS   := $(FLOW_RESULTS)
VIEWS_DEF       := $(FINAL_DEF)
VIEWS_AFTER     := $(FINISH_STAMP)
SIGNOFF_RUN     := $(BUILD)/signoff/$(TOP)
VIEWS_CONFIG    := $(SIGNOFF_CONFIG)
MODEL_CHECK_DIR := $(VIEWS_DIR)/check
# The netlist is held to the last sign-off run unless SIGNOFF_DETAIL=none,
# as in a copy of the build made while that run is still writing.
SIGNOFF_DETAIL  ?= groups

.PHONY: views views-model views-update abstract-check model-check

# ============================================================================
# Hand-off views
# ============================================================================
# Another layout's sessions read its results folder and log beside its
# views, so that the base layout's logs stay as they are. The rules file is
# the base's, derived from the kit at the floorplan.
VIEW_FOLDERS = $(if $(filter-out $(FLOW_RESULTS),$(VIEWS_RESULTS)), RESULTS_DIR=$(VIEWS_RESULTS) LOG_DIR=$(CURDIR)/$(VIEWS_DIR)/logs)
VIEW_SESSION = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR)$(VIEW_FOLDERS)

# One mode at one corner, named by the shell variables mode and corner:
# its hand-off SDC, then its timing model, each in a session of its own
VIEW_MODEL_COMMANDS = \
  $(PYTHON) scripts/sdc_inline.py constraints/$(TOP)_$$mode.sdc $(MODE_SDC_EXTRA) $(VIEWS_WORK)/$(TOP)_$$mode.sdc && \
  $(VIEW_SESSION) RUN_LOG_NAME_STEM=7_views_$${mode}_$$corner VIEW=constraints \
    VIEW_MODE=$$mode VIEW_CORNER=$$corner MODE_SDC=$(CURDIR)/$(VIEWS_WORK)/$(TOP)_$$mode.sdc && \
  $(VIEW_SESSION) RUN_LOG_NAME_STEM=7_views_$${mode}_$${corner}_model VIEW=timing \
    VIEW_MODE=$$mode VIEW_CORNER=$$corner

# ABSTRACT_ORDER may name an abstract whose pin order on each edge this one keeps.
ABSTRACT_ORDER ?=
ABSTRACT_CHECK = $(PYTHON) scripts/check_abstract.py --lef $(VIEWS_DIR)/$(TOP).lef \
  --def $(VIEWS_DEF) --rules $(RULES_TCL) --tech-lef $(VIEW_TECH_LEF) $(if $(ABSTRACT_ORDER),--order-as $(ABSTRACT_ORDER))

# The abstract's session writes the LEF and the netlist, and OpenROAD
# extracts the parasitics of every corner from the final DEF, as sign-off
# does. The models follow, one session each.
views: | $(VIEWS_AFTER)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_WORK)
	$(VIEW_SESSION) RUN_LOG_NAME_STEM=7_views_abstract VIEW=abstract
	$(ABSTRACT_CHECK)
	$(VIEW_SESSION) RUN_LOG_NAME_STEM=7_views_parasitics VIEW=parasitics \
	  OPENROAD_EXE=$$(command -v openroad) FINAL_DEF=$(CURDIR)/$(VIEWS_DEF)
	for model in $(VIEW_MODELS); do \
	  mode=$${model%_*}; corner=$${model#*_}; \
	  $(VIEW_MODEL_COMMANDS) || exit 1; \
	done
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/$(TOP).gds
	rm -rf $(VIEWS_WORK)

# One model again, on views already built: make views-model VIEW_MODE=func VIEW_CORNER=slow
views-model:
	test -f $(VIEWS_DIR)/$(TOP)_$(VIEW_CORNER).spef || { echo "views-model: run make views first"; exit 1; }
	mkdir -p $(VIEWS_WORK)
	mode=$(VIEW_MODE); corner=$(VIEW_CORNER); $(VIEW_MODEL_COMMANDS)
	rm -rf $(VIEWS_WORK)

# The abstract and the models are committed under views/, so that a whole
# sign-off run holds them to the views just built.
views-update:
	for view in $(TOP).lef $(addprefix $(TOP)_,$(addsuffix .lib,$(VIEW_MODELS))); do \
	  test -f $(VIEWS_DIR)/$$view || { echo "views-update: $(VIEWS_DIR)/$$view is missing; run make views"; exit 1; }; \
	  cp $(VIEWS_DIR)/$$view $(COMMITTED_VIEWS)/$$view; \
	done

# ============================================================================
# Checks of the views
# ============================================================================
abstract-check:
	$(ABSTRACT_CHECK)

# At each mode and corner that has a model, the netlist with its
# parasitics is timed under the hand-off SDC and held to the last sign-off
# run. The model alone is held to the netlist under the constraints it was
# written with, which leave the driving cells out. A Liberty pin holds its
# wire as one lumped capacitance, and with the clock ports driven that put
# the model up to 12 ps off the netlist at the slow corner.
model-check:
	rm -rf $(MODEL_CHECK_DIR)
	mkdir -p $(MODEL_CHECK_DIR)
	for model in $(VIEW_MODELS); do \
	  mode=$${model%_*}; corner=$${model#*_}; \
	  for run in "netlist 1 netlist" "netlist 0 netlist_undriven" "model 0 model"; do \
	    set -- $$run; name=$${model}_$$3; \
	    VIEWS_DIR=$(VIEWS_DIR) DESIGN=$(TOP) MODE=$$mode CORNER=$$corner SOURCE=$$1 DRIVERS=$$2 \
	    SLOW_LIB_FILES="$(VIEW_LIBS_slow)" TYP_LIB_FILES="$(VIEW_LIBS_typ)" FAST_LIB_FILES="$(VIEW_LIBS_fast)" \
	    LEF_FILES="$(VIEW_CELL_LEFS)" FIGURES=$(MODEL_CHECK_DIR)/$$name.tsv \
	      $(LAYOUT_RUN) scripts/check_models.tcl > $(MODEL_CHECK_DIR)/$$name.log 2>&1 || \
	      { tail -20 $(MODEL_CHECK_DIR)/$$name.log; echo "model-check: the $$name session failed"; exit 1; }; \
	  done; \
	done
	$(PYTHON) scripts/check_models.py --figures $(MODEL_CHECK_DIR) --signoff $(SIGNOFF_RUN) \
	  --config $(VIEWS_CONFIG) --def $(VIEWS_DEF) --models $(VIEW_MODELS) --signoff-detail $(SIGNOFF_DETAIL)
