# ============================================================================
# remove_kind.tcl : every spare flop, tie or gate removed
# ============================================================================
source [file join [file dirname [info script]] spares.tcl]

set count 0
foreach kind [expr { $::env(KIND) eq "all" ? {flops ties gates} : $::env(KIND) }] {
  foreach inst [spare_cells $kind] { odb::dbInst_destroy $inst; incr count }
}
puts "EDIT removed $count spare cells ($::env(KIND))"
