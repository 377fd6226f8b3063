# ============================================================================
# list_spares.tcl : name, place and master of each spare instance
# ============================================================================
read_db $::env(DATABASE)

set flops_only [expr { [info exists ::env(FLOPS)] && $::env(FLOPS) }]
set file [open $::env(LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match spare_* [$inst getName]] } { continue }
  if { $flops_only && ![[$inst getMaster] isSequential] } { continue }
  lassign [$inst getLocation] x y
  puts $file "[$inst getName] $x $y [$inst getOrient] [[$inst getMaster] getName]"
}
close $file
