# ============================================================================
# 20_trunk_pins.tcl : tree cells whose trunk pin sits beside a rail stack
# ============================================================================

# Follows flow/eco/10_trunk_access.tcl, whose procedure and trunk list it
# uses. A trunk that still runs too far below the clock layers reaches the
# input pin of a tree cell beside a rail's via stack, which closes the
# Metal2 to Metal4 columns over the pin. The cell whose pin lies nearest the
# long run moves along its row, away from the run, by more than the run's
# length, and is legalized there with every other cell held. Its nets are
# then routed again. Mirroring the cell in its own sites moved a pin of a
# 2.4 um buffer by too little.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit 2.0
set site  [[[lindex [$block getRows] 0] getSite] getWidth]

proc long_lower_shapes { net limit dbu } {
  set found {}
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return $found
  }
  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $itr begin $wire
  while { [$itr getNextPath $path] } {
    while { [$itr getNextShape $piece] } {
      set shape [$piece cget -shape]
      if { [$shape isVia] || [[$shape getTechLayer] getName] in {Metal4 Metal5} } {
        continue
      }
      if { max([$shape getDX], [$shape getDY]) > $limit * $dbu } {
        lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $found
}

proc box_distance { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr { max(0, max($ax1, $bx1) - min($ax2, $bx2)) }]
  set dy [expr { max(0, max($ay1, $by1) - min($ay2, $by2)) }]
  return [expr { $dx + $dy }]
}

set moved    {}
set starts   {}
set keepouts {}
foreach name $::clock_trunk_nets {
  set net [$block findNet $name]
  if { [longest_lower_run $net $dbu] <= $limit } {
    continue
  }
  set shapes [long_lower_shapes $net $limit $dbu]
  set nearest ""
  set best    ""
  set run     ""
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [$iterm getBBox]
    set pin_box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    foreach shape $shapes {
      set distance [box_distance $pin_box $shape]
      if { $best eq "" || $distance < $best } {
        set best    $distance
        set nearest [$iterm getInst]
        set run     $shape
      }
    }
  }
  if { $nearest eq "" || $nearest in $moved } {
    continue
  }

  # Away from the run, by twice its length and a micron more; legalization
  # then takes the nearest free sites from there.
  lassign $run rx1 ry1 rx2 ry2
  lassign [$nearest getLocation] x y
  set box [$nearest getBBox]
  set away  [expr { ($rx1 + $rx2) / 2 < ([$box xMin] + [$box xMax]) / 2 ? 1 : -1 }]
  set shift [expr { $away * int(ceil(double(max($rx2 - $rx1, $ry2 - $ry1) + $dbu) / $site)) * $site }]
  # The sites round the old place are blocked while the cell is legalized,
  # so that it does not return there.
  set reach [expr { abs($shift) }]
  lappend keepouts [odb::dbBlockage_create $block [expr { [$box xMin] - $reach }] [$box yMin] \
                      [expr { [$box xMax] + $reach }] [$box yMax]]
  $nearest setPlacementStatus PLACED
  $nearest setLocation [expr { $x + 2 * $shift }] $y
  lappend moved $nearest
  lappend starts $x
}

# Only the moved cells are legalized. The fill and decap cells leave the
# moved cells' rows, and the row above and below, for four times the move
# and 20 um more each way, and plain fill takes the gaps after; the decap
# cells elsewhere stay.
if { [llength $moved] > 0 } {
  set windows {}
  foreach inst $moved start $starts {
    set box    [$inst getBBox]
    set height [expr { [$box yMax] - [$box yMin] }]
    set reach  [expr { 4 * abs([lindex [$inst getLocation] 0] - $start) + 20 * $dbu }]
    lappend windows [list [expr { min($start, [$box xMin]) - $reach }] [expr { [$box yMin] - $height }] \
                          [expr { max($start, [$box xMin]) + [$box getDX] + $reach }] [expr { [$box yMax] + $height }]]
  }
  set cleared_fill 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      if { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 } {
        odb::dbInst_destroy $inst
        incr cleared_fill
        break
      }
    }
  }
  utl::info FLW 994 "$cleared_fill fill and decap cells leave the rows round the moved cells."
  set held {}
  foreach inst [$block getInsts] {
    if { $inst ni $moved && [$inst getPlacementStatus] in {PLACED FIRM} } {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  source $::env(PROJECT_FLOW_DIR)/padding.tcl
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  foreach keepout $keepouts {
    odb::dbBlockage_destroy $keepout
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  foreach inst $moved start $starts {
    utl::info FLW 989 [format "Trunk pin of %s beside a rail stack: the cell moves %.2f um along its row." \
      [$inst getName] [expr { double([lindex [$inst getLocation] 0] - $start) / $dbu }]]
  }
}

set cleared {}
foreach inst $moved {
  foreach pin [$inst getITerms] {
    set other [$pin getNet]
    if { $other ne "NULL" && [$other getSigType] in {SIGNAL CLOCK} && $other ni $cleared } {
      lappend cleared $other
    }
  }
}

if { [llength $moved] > 0 } {
  global_route -start_incremental
  foreach net $cleared {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  utl::info FLW 990 "[llength $cleared] nets of the moved cells are routed again."
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_pins_drc.rpt -verbose 1
  check_placement -verbose

  foreach name $::clock_trunk_nets {
    set longest [longest_lower_run [$block findNet $name] $dbu]
    if { $longest > $limit } {
      utl::warn FLW 991 "Trunk $name still runs [format %.2f $longest] um below the clock layers."
    }
  }
}
