# ============================================================================
# splice.tcl : routed patch wiring put into the patched database
# ============================================================================
# Environment, besides the flow's own:
#   ECO_WORK  folder of patched.odb, wires.tcl and the net lists
#
# The patched nets take the wiring of the held-wire route; every other net
# keeps the base layout's wires. Metal fill that lies closer to a new shape
# than the fill settings' space to other shapes is removed, and no other.

read_db $::env(ECO_WORK)/patched.odb
source $::env(ECO_WORK)/wires.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Wires
# ============================================================================

# Nets released for pin access keep no base wire either.
set released {}
set stream [open $::env(ECO_WORK)/released_nets.txt r]
while { [gets $stream name] >= 0 } {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend released $name
}
close $stream

set encoder [odb::dbWireEncoder]
dict for {name paths} $wires {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 840 "Routed net $name is not in the patched database."
  }
  if { [$net getWire] ne "NULL" } {
    utl::error FLW 841 "Net $name kept wires through the patch."
  }
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    set layer [$tech findLayer [lindex $path 0]]
    $encoder newPath $layer ROUTED
    foreach item [lrange $path 1 end] {
      switch [lindex $item 0] {
        P {
          $encoder addPoint [lindex $item 1] [lindex $item 2]
        }
        R {
          $encoder addRect {*}[lrange $item 1 4]
        }
        V {
          set via [$tech findVia [lindex $item 1]]
          if { $via ne "NULL" } {
            $encoder addTechVia $via
          } else {
            set via [$block findVia [lindex $item 1]]
            if { $via eq "NULL" } {
              utl::error FLW 842 "Via [lindex $item 1] of net $name is not known."
            }
            $encoder addVia $via
          }
        }
      }
    }
  }
  $encoder end
}
set patched_count 0
set stream [open $::env(ECO_WORK)/patched_nets.txt r]
while { [gets $stream name] >= 0 } {
  incr patched_count
  set net [$block findNet $name]
  set pins [llength [$net getITerms]]
  if { $pins > 1 && ![dict exists $wires $name] } {
    utl::error FLW 843 "Net $name has $pins pins and no wiring."
  }
}
close $stream

# ============================================================================
# Fill near the new wires
# ============================================================================

# New shapes by layer in bins of 20 um, each grown by its layer's space
set bin     [expr { 20 * $dbu }]
set keepout [dict create]
set length  [dict create]
set walker  [odb::dbWireShapeItr]
set shape   [odb::dbShape]

proc keep_clear { layer x1 y1 x2 y2 } {
  global keepout fill_space dbu bin
  if { ![dict exists $fill_space $layer] } {
    return
  }
  set space [expr { round([dict get $fill_space $layer] * $dbu) }]
  set box [list [expr { $x1 - $space }] [expr { $y1 - $space }] [expr { $x2 + $space }] [expr { $y2 + $space }]]
  for { set bx [expr { [lindex $box 0] / $bin }] } { $bx <= [lindex $box 2] / $bin } { incr bx } {
    for { set by [expr { [lindex $box 1] / $bin }] } { $by <= [lindex $box 3] / $bin } { incr by } {
      dict lappend keepout "$layer $bx $by" $box
    }
  }
}

dict for {name paths} $wires {
  set net [$block findNet $name]
  set total 0
  $walker begin [$net getWire]
  while { [$walker next $shape] } {
    if { [$shape isVia] } {
      lassign [$shape getViaXY] vx vy
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        keep_clear [[$box getTechLayer] getName] [expr { $vx + [$box xMin] }] [expr { $vy + [$box yMin] }] \
          [expr { $vx + [$box xMax] }] [expr { $vy + [$box yMax] }]
      }
    } else {
      keep_clear [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      incr total [expr { max([$shape getDX], [$shape getDY]) }]
    }
  }
  dict set length $name $total
}

set removed [dict create]
foreach fill [$block getFills] {
  set rect  [$fill getRect]
  set layer [[$fill getTechLayer] getName]
  set x1 [$rect xMin]
  set y1 [$rect yMin]
  set x2 [$rect xMax]
  set y2 [$rect yMax]
  set hit 0
  for { set bx [expr { $x1 / $bin }] } { $bx <= $x2 / $bin && !$hit } { incr bx } {
    for { set by [expr { $y1 / $bin }] } { $by <= $y2 / $bin && !$hit } { incr by } {
      if { ![dict exists $keepout "$layer $bx $by"] } {
        continue
      }
      foreach box [dict get $keepout "$layer $bx $by"] {
        if { $x1 < [lindex $box 2] && $x2 > [lindex $box 0] && $y1 < [lindex $box 3] && $y2 > [lindex $box 1] } {
          set hit 1
          break
        }
      }
    }
  }
  if { $hit } {
    dict incr removed $layer
    odb::dbFill_destroy $fill
  }
}

# ============================================================================
# Record
# ============================================================================

utl::report "nets_rerouted [expr { $patched_count + [llength $released] }]: $patched_count patched, [llength $released] released for pin access, [dict size $wires] with wiring, [llength $unwired] without"
utl::report "Released: [join $released { }]"
utl::report [format "%-40s %10s" net wire_um]
set sum 0
foreach name [lsort [dict keys $length]] {
  utl::report [format "%-40s %10.1f" $name [expr { double([dict get $length $name]) / $dbu }]]
  incr sum [dict get $length $name]
}
utl::report [format "%-40s %10.1f" total [expr { double($sum) / $dbu }]]
utl::report [format "%-10s %8s" layer fill_removed]
foreach layer [lsort [dict keys $removed]] {
  utl::report [format "%-10s %8d" $layer [dict get $removed $layer]]
}
utl::report "Fill shapes left: [llength [$block getFills]]"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
