# ============================================================================
# tree_step.tcl : the flow's tree step alone, on a placed database
# ============================================================================
# Nothing is written. The edit and the trees live in memory only.

set_thread_count [expr { [info exists ::env(THREADS)] ? $::env(THREADS) : 4 }]
define_corners slow fast
foreach corner {slow fast} libs [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  foreach lib $libs { read_liberty -corner $corner $lib }
}
read_db  $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_CTS_TCL)

if { [info exists ::env(EDIT)] && $::env(EDIT) ne "" } {
  source $::env(EDIT)
}

# CTS_ARGS as the flow sets it, from flow/config.mk and the tool include
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS) \
  {*}[expr { [info exists ::env(CTS_EXTRA_ARGS)] ? $::env(CTS_EXTRA_ARGS) : "" }]
