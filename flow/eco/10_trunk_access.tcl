# ============================================================================
# 10_trunk_access.tcl : clock trunks that reach a pin on a long jog
# ============================================================================

# The detailed router reaches a few clock-buffer pins of the trunks through
# a jog on Metal2 or Metal3 longer than a via stack needs, which the clock
# trunk rule does not allow. Those nets lose their wires and are routed
# again, alone, with the trunk layer range of the global route.
source $::env(PROJECT_FLOW_DIR)/global_route.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# the longest jog that the rule check allows a trunk below the clock layers
set limit 2.0

proc longest_lower_run { net dbu } {
  set longest 0.0
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return $longest
  }
  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $itr begin $wire
  while { [$itr getNextPath $path] } {
    while { [$itr getNextShape $piece] } {
      set shape [$piece cget -shape]
      if { [$shape isVia] } {
        continue
      }
      if { [lsearch -exact {Metal4 Metal5} [[$shape getTechLayer] getName]] >= 0 } {
        continue
      }
      set length [expr { max([$shape getDX], [$shape getDY]) / double($dbu) }]
      set longest [expr { max($longest, $length) }]
    }
  }
  return $longest
}

set reroute {}
foreach name $::clock_trunk_nets {
  set net [$block findNet $name]
  set longest [longest_lower_run $net $dbu]
  if { $longest > $limit } {
    utl::info FLW 986 "Trunk $name runs [format %.2f $longest] um below the clock layers; routed again."
    lappend reroute $net
  }
}

# The cells on such a net keep the via stacks of their other nets on the
# columns over their pins, so those nets are routed again too.
set cleared {}
foreach net $reroute {
  foreach iterm [$net getITerms] {
    foreach pin [[$iterm getInst] getITerms] {
      set other [$pin getNet]
      if { $other ne "NULL" && [$other getSigType] in {SIGNAL CLOCK} && [lsearch -exact $cleared $other] < 0 } {
        lappend cleared $other
      }
    }
  }
}

if { [llength $reroute] > 0 } {
  global_route -start_incremental
  foreach net $cleared {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  utl::info FLW 988 "[llength $cleared] nets lose their wires and are routed again."
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

  foreach net $reroute {
    set longest [longest_lower_run $net $dbu]
    utl::info FLW 987 "Trunk [$net getName] now runs [format %.2f $longest] um below the clock layers."
  }
}
