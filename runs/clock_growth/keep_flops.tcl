# ============================================================================
# keep_flops.tcl : spare flops FROM to TO kept, the others removed
# ============================================================================
source [file join [file dirname [info script]] spares.tcl]

# Counted by name from 0
set index 0
set kept 0
foreach inst [spare_cells flops] {
  if { $index < $::env(FROM) || $index > $::env(TO) } {
    odb::dbInst_destroy $inst
  } else {
    incr kept
  }
  incr index
}
puts "EDIT kept $kept spare flops ($::env(FROM) to $::env(TO)) of $index"
