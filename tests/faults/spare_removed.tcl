# ============================================================================
# spare_removed.tcl : one spare cell taken out of the final database
# ============================================================================
# The first spare gate by name is removed with its pins; its tie nets stay.
# Only a copy of the build may run this.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set names [lsort -dictionary [lmap inst [$block getInsts] {
  expr { [string match spare_*_nand2_* [$inst getName]] ? [$inst getName] : [continue] }
}]]
if { [llength $names] == 0 } {
  puts "spare_removed: the database holds no spare NAND"
  exit 1
}
set inst [$block findInst [lindex $names 0]]
# The tie nets are dont_touch too: free them for the removal, then hold them again.
set nets {}
foreach iterm [$inst getITerms] {
  if { [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch] } {
    lappend nets [$iterm getNet]
    [$iterm getNet] setDoNotTouch 0
  }
}
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
foreach net $nets {
  $net setDoNotTouch 1
}
write_db $::env(DATABASE)
puts "spare_removed: [lindex $names 0] removed"
