# ============================================================================
# new_paths.tcl : routed slack through the ends of the new logic
# ============================================================================
# Environment, besides the flow's own:
#   ECO_WORK  folder of new_path_ends.txt; new_paths.rpt goes there

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db  $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

set pins {}
set stream [open $::env(ECO_WORK)/new_path_ends.txt r]
while { [gets $stream name] >= 0 } {
  lappend pins $name
}
close $stream

set report [open $::env(ECO_WORK)/new_paths.rpt w]
puts $report "# Routed design, extracted parasitics, propagated clocks, the flow's SDC"
puts $report [format "%-6s %-44s %10s %10s" corner through setup_ns hold_ns]
foreach corner $::env(CORNERS) {
  foreach name $pins {
    set pin [get_pins $name]
    set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max -corner $corner] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -through $pin -path_delay min -corner $corner] 0] slack]
    puts $report [format "%-6s %-44s %10.3f %10.3f" $corner $name $setup $hold]
  }
}
close $report
