# ============================================================================
# eco.tcl : edits to the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

foreach edit $::env(ECO_EDITS) {
  utl::info FLW 970 "ECO edit [file tail $edit]"
  source $edit
}

write_db $::env(RESULTS_DIR)/5_route.odb
