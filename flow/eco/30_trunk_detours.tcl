# ============================================================================
# 30_trunk_detours.tcl : clock trunks that cross a rail stack below Metal4
# ============================================================================

# Follows flow/eco/20_trunk_pins.tcl, whose procedures and trunk list it
# uses. A trunk can still run too far below the clock layers away from its
# pins, where it crosses the column of via stacks under a TopMetal1 strap at
# the height of a Metal5 supply strap: neither Metal4 nor Metal5 can cross
# there, so the router takes Metal3. Metal2 and Metal3 are obstructed over
# the column for a few microns each way, the net is routed again alone, and
# the obstructions are removed afterwards. A run that ends on a pin of its
# net is left to the edits before.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set limit 2.0
# half height of the obstruction across the run, and its reach along it
set across [expr { int(4.0 * $dbu) }]
set along  [expr { int(0.5 * $dbu) }]

proc touches_pin { net box } {
  lassign $box x1 y1 x2 y2
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    if { [$pin xMin] <= $x2 && [$pin xMax] >= $x1 && [$pin yMin] <= $y2 && [$pin yMax] >= $y1 } {
      return 1
    }
  }
  return 0
}

set detoured     {}
set obstructions {}
foreach name $::clock_trunk_nets {
  set net [$block findNet $name]
  if { [longest_lower_run $net $dbu] <= $limit } {
    continue
  }
  set boxes {}
  foreach box [long_lower_shapes $net $limit $dbu] {
    if { ![touches_pin $net $box] } {
      lappend boxes $box
    }
  }
  if { [llength $boxes] == 0 } {
    continue
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { $x2 - $x1 >= $y2 - $y1 } {
      set area [list [expr { $x1 - $along }] [expr { $y1 - $across }] [expr { $x2 + $along }] [expr { $y2 + $across }]]
    } else {
      set area [list [expr { $x1 - $across }] [expr { $y1 - $along }] [expr { $x2 + $across }] [expr { $y2 + $along }]]
    }
    foreach layer {Metal2 Metal3} {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$area]
    }
    utl::info FLW 992 [format "Trunk %s crosses below the clock layers at (%.2f, %.2f); Metal2 and Metal3 obstructed there." \
      $name [expr { double($x1) / $dbu }] [expr { double($y1) / $dbu }]]
  }
  lappend detoured $net
}

if { [llength $detoured] > 0 } {
  global_route -start_incremental
  foreach net $detoured {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_detours_drc.rpt -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }

  foreach net $detoured {
    set longest [longest_lower_run $net $dbu]
    utl::info FLW 993 "Trunk [$net getName] now runs [format %.2f $longest] um below the clock layers."
  }
}
