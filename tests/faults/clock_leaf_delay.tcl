# ============================================================================
# clock_leaf_delay.tcl : deliberate delay cell on one clock leaf
# ============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set clock link_clk

# First leaf buffer, by name, that drives scan flops only
set chosen ""
foreach name [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
  if {![string match "clkbuf_leaf_*_$clock" $name]} continue
  set inst [$block findInst $name]
  set loads 0
  set flops_only 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {![string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
      set flops_only 0
    }
  }
  if {$flops_only && $loads > 0} {
    set chosen $inst
    break
  }
}
if {$chosen eq "" || $delay eq "NULL"} {
  puts "clock_leaf_delay: no leaf buffer of $clock drives flops only, or no delay cell"
  exit 1
}

# Delay cell in place of the buffer
# The pins of the delay cell lie elsewhere, so both nets are routed again;
# extraction refuses wires that miss their pins.
set nets   [list [[$chosen findITerm A] getNet] [[$chosen findITerm X] getNet]]
set before [[$chosen getMaster] getName]
global_route -start_incremental
if {![$chosen swapMaster $delay]} {
  puts "clock_leaf_delay: [$chosen getName] could not take [$delay getName]"
  exit 1
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route

puts "clock_leaf_delay: [$chosen getName] ($before, $loads flops) is now [$delay getName]"
write_db $::env(DATABASE)
