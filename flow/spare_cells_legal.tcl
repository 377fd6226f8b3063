# ============================================================================
# spare_cells_legal.tcl : spare modules on the legal placement
# ============================================================================

# Global placement leaves cells near the west-edge pins over the macro
# column, and legalization then moves them up to 230 um into the nearest
# free rows, away from modules put down at their earlier places. So the
# modules go in once every register stands in its row, and only they are
# legalized again.
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

source $::env(PROJECT_FLOW_DIR)/spare_cells.tcl
source $::env(PROJECT_FLOW_DIR)/padding.tcl
detailed_placement

foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
optimize_mirroring
check_placement -verbose
