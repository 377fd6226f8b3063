# ============================================================================
# add_flops.tcl : spare-like flops and gates added to L8's placement
# ============================================================================
source [file join [file dirname [info script]] spares.tcl]

add_unwired sg13g2_sdfrbpq_1 $::env(UNCLOCKED) $::env(PLACES) unclocked_probe

# Flops on link_clk
set clocked [expr { [info exists ::env(CLOCKED)] ? $::env(CLOCKED) : 0 }]
set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set spots  [places $::env(PLACES)]
for { set i 0 } { $i < $clocked } { incr i } {
  lassign [lindex $spots [expr { $i % [llength $spots] }]] x y orient
  set inst [odb::dbInst_create $block $master clocked_probe_$i]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] connect [[$block findBTerm link_clk] getNet]
}
puts "EDIT added $clocked flops on link_clk"

if { [info exists ::env(GATES)] } {
  add_unwired sg13g2_nand2_1 $::env(GATES) $::env(GATE_PLACES) gate_probe
}
