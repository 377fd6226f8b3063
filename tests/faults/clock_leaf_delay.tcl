# ============================================================================
# clock_leaf_delay.tcl : deliberate delay cell on one clock leaf
# ============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set clock link_clk
if {$delay eq "NULL"} {
  puts "clock_leaf_delay: no delay cell"
  exit 1
}

# Leaf buffers, by name, at least as wide as the delay cell, that drive
# registers or clock gates alone. The delay cell then fits in the buffer's
# own sites, and every register behind the leaf is clocked later.
set candidates {}
foreach name [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
  if {![string match "clkbuf_leaf_*_$clock" $name]} continue
  set inst [$block findInst $name]
  if {[[$inst getMaster] getWidth] < [$delay getWidth]} continue
  # An inverting leaf has no pin X and cannot take the delay cell's place.
  if {[$inst findITerm X] eq "NULL"} continue
  set loads 0
  set sinks_only 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_sdfrbpq_* $master] && ![string match sg13g2_slgcp_* $master]} {
      set sinks_only 0
    }
  }
  if {$sinks_only && $loads > 0} {
    lappend candidates $inst
  }
}

# Delay cell in place of the buffer
# Both nets are routed again, since the delay cell's pins lie elsewhere and
# extraction refuses wires that miss their pins. Where the router finds no
# access to a pin of the delay cell, the buffer is put back and the next
# leaf is tried.
proc reroute {nets} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route
}

set chosen ""
foreach inst [lrange $candidates 0 7] {
  set before [$inst getMaster]
  set nets   [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]]
  if {![$inst swapMaster $delay]} continue
  if {![catch {reroute $nets} message]} {
    set chosen $inst
    break
  }
  puts "clock_leaf_delay: [$inst getName] refused the delay cell: $message"
  $inst swapMaster $before
  reroute $nets
}
if {$chosen eq ""} {
  puts "clock_leaf_delay: no leaf buffer of $clock took [$delay getName]"
  exit 1
}

puts "clock_leaf_delay: [$chosen getName] ([$before getName]) is now [$delay getName]"
write_db $::env(DATABASE)
