# ============================================================================
# flow_settings.mk : the flow's tree-step settings as shell exports
# ============================================================================
# Run from the checkout with the tool include's FLOW_TOOL_VARS on the command
# line, as the Makefile hands them to the flow, so that CTS_ARGS expands as
# it does in the flow's own tree step.

include flow/config.mk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

TREE_SETTINGS = PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES PRE_CTS_TCL DONT_USE_CELLS CTS_ARGS

.PHONY: exports
exports:
	$(foreach name,$(TREE_SETTINGS),$(info export $(name)='$(strip $($(name)))'))@:
