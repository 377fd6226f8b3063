# ============================================================================
# spares.tcl : spare-cell helpers shared by the probe edits
# ============================================================================

set block [ord::get_db_block]

# The spare ties and gates are dont_touch, so free them first.
foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } { $inst setDoNotTouch 0 }
}

proc by_name { a b } { string compare [$a getName] [$b getName] }

# Spare flops, ties or gates, by name
proc spare_cells { kind } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match spare_* [$inst getName]] } { continue }
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_tie* $master] } {
      set this ties
    } elseif { [[$inst getMaster] isSequential] } {
      set this flops
    } else {
      set this gates
    }
    if { $this eq $kind } { lappend found $inst }
  }
  return [lsort -command by_name $found]
}

# Places from a list of make_lists.sh
proc places { path } {
  set file [open $path]
  set found {}
  foreach line [split [read $file] \n] {
    if { $line ne "" } { lappend found [lrange $line 1 3] }
  }
  close $file
  return $found
}

# Unwired cells at the listed places, in turn
proc add_unwired { master_name count list prefix } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set spots  [places $list]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $spots [expr { $i % [llength $spots] }]] x y orient
    set inst [odb::dbInst_create $block $master ${prefix}_$i]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "EDIT added $count unwired $master_name"
}
