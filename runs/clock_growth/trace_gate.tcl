# ============================================================================
# trace_gate.tcl : what reaches the enables of the clock gates
# ============================================================================

define_corners slow fast
foreach corner {slow fast} libs [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  foreach lib $libs { read_liberty -corner $corner $lib }
}
read_db  $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Source of an input pin, through buffers and inverters
proc source_of { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return "port [$bterm getName]" }
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } { set driver $other }
    }
    if { $driver eq "" } { return "undriven [$net getName]" }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] } { lappend inputs $pin }
    }
    if { [llength $inputs] != 1 || [[$inst getMaster] isSequential] } {
      return "[$inst getName] ([[$inst getMaster] getName])"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "open"
}

# ============================================================================
# The gate GATE_CELL
# ============================================================================
set block [ord::get_db_block]
set gate  [$block findInst $::env(GATE_CELL)]
foreach pin {GATE SCE} {
  puts "RESULT $::env(GATE_CELL)/$pin from [source_of [$gate findITerm $pin]]"
  report_checks -path_delay min -to [get_pins $::env(GATE_CELL)/$pin] -format end
  report_checks -path_delay max -to [get_pins $::env(GATE_CELL)/$pin] -format end
}

# ============================================================================
# All clock gates and registers
# ============================================================================
set gates 0
set sources [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } { continue }
  incr gates
  dict incr sources [source_of [$inst findITerm SCE]]
}
puts "RESULT $gates clock gates, sources of SCE: $sources"

set registers 0
set unclocked 0
foreach register [all_registers -cells -edge_triggered] {
  set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
  if { $clock_pin eq "" } { continue }
  incr registers
  if { [llength [get_property $clock_pin clocks]] == 0 } { incr unclocked }
}
puts "RESULT $registers edge-triggered registers with a CLK pin, $unclocked of them without a clock"
