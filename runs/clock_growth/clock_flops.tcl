# ============================================================================
# clock_flops.tcl : spare flops clocked by their own domain
# ============================================================================
source [file join [file dirname [info script]] spares.tcl]

foreach inst [spare_cells flops] {
  regexp {^spare_([a-z]+)_} [$inst getName] -> domain
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect [[$block findBTerm ${domain}_clk] getNet]
}
puts "EDIT clocked [llength [spare_cells flops]] spare flops"
