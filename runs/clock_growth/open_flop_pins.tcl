# ============================================================================
# open_flop_pins.tcl : chosen pins of every spare flop left open
# ============================================================================
source [file join [file dirname [info script]] spares.tcl]

foreach inst [spare_cells flops] {
  foreach pin $::env(PINS) { [$inst findITerm $pin] disconnect }
}
puts "EDIT left $::env(PINS) open on [llength [spare_cells flops]] spare flops"
