# ============================================================================
# remove_gates.tcl : spare gates and ties removed, unwired cells added
# ============================================================================
source [file join [file dirname [info script]] spares.tcl]

# Every STRIDE-th gate by name first; STRIDE 1 is name order.
set gates [spare_cells gates]
set stride [expr { [info exists ::env(STRIDE)] ? $::env(STRIDE) : 1 }]
set order {}
for { set start 0 } { $start < $stride } { incr start } {
  for { set i $start } { $i < [llength $gates] } { incr i $stride } { lappend order [lindex $gates $i] }
}
foreach inst [lrange $order 0 [expr { $::env(COUNT) - 1 }]] { odb::dbInst_destroy $inst }
puts "EDIT removed $::env(COUNT) of [llength $gates] spare gates (stride $stride)"

if { [info exists ::env(TIES)] && $::env(TIES) == 0 } {
  set ties [spare_cells ties]
  foreach inst $ties { odb::dbInst_destroy $inst }
  puts "EDIT removed [llength $ties] spare ties"
}

if { [info exists ::env(ADD_MASTER)] } {
  add_unwired $::env(ADD_MASTER) $::env(ADD_COUNT) $::env(PLACES) area_probe
}
