# ============================================================================
# spare_cells.tcl : spare modules for fixes in metal alone
# ============================================================================
# Sourced after global placement, once the scan chains are stitched, so that
# no spare joins a chain. For each clock domain of SPARE_CLOCKS, the
# domain's registers are found by query, and modules of SPARE_MODULE are put
# down at registers of that domain until every register of it lies within
# SPARE_REACH um (Manhattan) of a module's centre. SPARE_REACH is the
# distance of the plan, SPARE_DISTANCE, less an allowance for the module's
# own extent and for legalization, SPARE_SPREAD. Detailed placement then
# legalizes the modules with the rest.
#
# Each module has its own tie cells, at most SPARE_TIE_LOADS pins on each.
# Every input is tied: the flop's reset pin high and its other inputs low, so
# that its clock is low, its reset inactive and its scan enable off; gate
# inputs fill the high tie and then go low. Outputs stay open. Gates and ties are dont_touch; the flop is not, since the tree
# builder stops on a dont_touch flop.
#
# A module whose centre falls in an exclusive placement region joins that
# region's group, so that the legalizer keeps it there.
#
# The plan of every spare, one line each, goes to RESULTS_DIR/spare_plan.txt
# for the spare check; the modules by domain go to REPORTS_DIR/3_spare_cells.rpt.

namespace eval spare {
  variable block [ord::get_db_block]
  variable dbu   [[ord::get_db_block] getDbUnitsPerMicron]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

foreach name {SPARE_MODULE SPARE_CLOCKS SPARE_DISTANCE SPARE_SPREAD SPARE_TIE_LOADS SPARE_BUCKET} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 980 "$name is not set."
  }
}

set ::spare::module   $::env(SPARE_MODULE)
set ::spare::reach    [expr { round(($::env(SPARE_DISTANCE) - $::env(SPARE_SPREAD)) * $::spare::dbu) }]
set ::spare::bucket   [expr { round($::env(SPARE_BUCKET) * $::spare::dbu) }]
set ::spare::tie_max  $::env(SPARE_TIE_LOADS)
set ::spare::tie_high {sg13g2_tiehi L_HI}
set ::spare::tie_low  {sg13g2_tielo L_LO}
# Pins tied high; every other input is tied low.
set ::spare::high_pins {RESET_B}

if { $::spare::reach <= $::spare::bucket } {
  utl::error FLW 981 "SPARE_SPREAD leaves no reach within SPARE_DISTANCE."
}

foreach {master_name count} $::spare::module {
  if { [[ord::get_db] findMaster $master_name] eq "NULL" } {
    utl::error FLW 982 "Spare master $master_name is not in the libraries."
  }
}
foreach pair [list $::spare::tie_high $::spare::tie_low] {
  if { [[ord::get_db] findMaster [lindex $pair 0]] eq "NULL" } {
    utl::error FLW 982 "Tie master [lindex $pair 0] is not in the libraries."
  }
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Kind of a master: its name without the library prefix and drive strength.
proc ::spare::kind { master_name } {
  regsub {^sg13g2_} $master_name {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}

proc ::spare::centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Registers of a clock, as standard cells with their centres
proc ::spare::registers { clock } {
  set points {}
  foreach register [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if { ![string match CORE* [[$inst getMaster] getType]] } {
      continue
    }
    lappend points [centre $inst]
  }
  return $points
}

# Greedy cover of a domain's registers. Registers are counted in square
# buckets; a bucket is covered when its centre lies within the reach of a
# module's centre, and the reach is shortened by one bucket (a bucket's half
# diagonal in Manhattan distance), so that every register of a covered
# bucket lies within SPARE_DISTANCE - SPARE_SPREAD of the module's centre.
# Candidate centres are the occupied buckets. The candidate that covers most
# uncovered registers is taken first (gains only fall, so a candidate's gain
# is counted again only when it comes to the top), and a module whose
# buckets all lie in the reach of others is dropped at the end.
proc ::spare::cover { points } {
  variable bucket
  variable reach
  set cover_reach [expr { $reach - $bucket }]
  set span [expr { $cover_reach / $bucket }]
  set offsets {}
  for { set dx -$span } { $dx <= $span } { incr dx } {
    for { set dy -$span } { $dy <= $span } { incr dy } {
      if { (abs($dx) + abs($dy)) * $bucket <= $cover_reach } {
        lappend offsets [list $dx $dy]
      }
    }
  }
  set weight [dict create]
  foreach point $points {
    lassign $point x y
    dict incr weight [list [expr { $x / $bucket }] [expr { $y / $bucket }]]
  }
  set uncovered $weight
  set queue {}
  dict for {key count} $weight {
    lappend queue [list [gain $key $offsets $uncovered] $key]
  }
  set queue [lsort -integer -decreasing -index 0 $queue]
  set chosen {}
  while { [dict size $uncovered] > 0 } {
    set top [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set key [lindex $top 1]
    set fresh [gain $key $offsets $uncovered]
    if { [llength $queue] > 0 && $fresh < [lindex $queue 0 0] } {
      # Back into the queue at its new gain
      set low 0
      set high [llength $queue]
      while { $low < $high } {
        set middle [expr { ($low + $high) / 2 }]
        if { [lindex $queue $middle 0] > $fresh } {
          set low [expr { $middle + 1 }]
        } else {
          set high $middle
        }
      }
      set queue [linsert $queue $low [list $fresh $key]]
      continue
    }
    if { $fresh == 0 } {
      utl::error FLW 988 "The spare cover found no candidate for [dict size $uncovered] buckets."
    }
    lappend chosen $key
    foreach offset $offsets {
      dict unset uncovered [list [expr { [lindex $key 0] + [lindex $offset 0] }] [expr { [lindex $key 1] + [lindex $offset 1] }]]
    }
  }

  # Drop modules whose buckets the others cover, last chosen first
  set times [dict create]
  foreach key $chosen {
    foreach offset $offsets {
      dict incr times [list [expr { [lindex $key 0] + [lindex $offset 0] }] [expr { [lindex $key 1] + [lindex $offset 1] }]]
    }
  }
  set kept {}
  foreach key [lreverse $chosen] {
    set needed 0
    foreach offset $offsets {
      set cell [list [expr { [lindex $key 0] + [lindex $offset 0] }] [expr { [lindex $key 1] + [lindex $offset 1] }]]
      if { [dict exists $weight $cell] && [dict get $times $cell] == 1 } {
        set needed 1
        break
      }
    }
    if { $needed } {
      lappend kept $key
    } else {
      foreach offset $offsets {
        dict incr times [list [expr { [lindex $key 0] + [lindex $offset 0] }] [expr { [lindex $key 1] + [lindex $offset 1] }]] -1
      }
    }
  }

  # Each module goes to the centre of its bucket, which holds registers of
  # the domain and so lies over their rows.
  set placed {}
  foreach key [lreverse $kept] {
    lappend placed [list [expr { [lindex $key 0] * $bucket + $bucket / 2 }] \
                         [expr { [lindex $key 1] * $bucket + $bucket / 2 }]]
  }
  return $placed
}

# Registers in the uncovered buckets within reach of a bucket
proc ::spare::gain { key offsets uncovered } {
  lassign $key cx cy
  set total 0
  foreach offset $offsets {
    set cell [list [expr { $cx + [lindex $offset 0] }] [expr { $cy + [lindex $offset 1] }]]
    if { [dict exists $uncovered $cell] } {
      incr total [dict get $uncovered $cell]
    }
  }
  return $total
}

# Exclusive region whose boundary holds a point, or ""
proc ::spare::region_at { x y } {
  variable block
  foreach region [$block getRegions] {
    if { [$region getRegionType] ne "EXCLUSIVE" } {
      continue
    }
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        return $region
      }
    }
  }
  return ""
}

proc ::spare::new_net { name } {
  variable block
  set net [odb::dbNet_create $block $name]
  if { $net eq "NULL" } {
    utl::error FLW 983 "Net $name exists already."
  }
  return $net
}

# One module: cells in rows of about 20 um around (x, y), ties first.
proc ::spare::build_module { tag x y } {
  variable block
  variable module
  variable tie_high
  variable tie_low
  variable tie_max
  variable high_pins

  set cells {}
  set low_pins {}
  set high {}
  set free {}
  foreach {master_name count} $module {
    set master [[ord::get_db] findMaster $master_name]
    for { set index 0 } { $index < $count } { incr index } {
      set name ${tag}_[kind $master_name]_$index
      set inst [odb::dbInst_create $block $master $name]
      if { $inst eq "NULL" } {
        utl::error FLW 984 "Instance $name exists already."
      }
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [[$iterm getMTerm] getName] in $high_pins } {
          lappend high $iterm
        } elseif { [$master isSequential] } {
          lappend low_pins $iterm
        } else {
          lappend free $iterm
        }
      }
    }
  }

  # Gate inputs fill the high tie first, so that the module needs the fewest
  # ties; the flop's clock, data and scan pins stay low.
  foreach iterm $free {
    if { [llength $high] % $tie_max != 0 } {
      lappend high $iterm
    } else {
      lappend low_pins $iterm
    }
  }

  set ties {}
  foreach {pins pair kind} [list $high $tie_high hi $low_pins $tie_low lo] {
    lassign $pair tie_master_name tie_pin
    set tie_master [[ord::get_db] findMaster $tie_master_name]
    for { set first 0; set index 0 } { $first < [llength $pins] } { incr first $tie_max; incr index } {
      set tie [odb::dbInst_create $block $tie_master ${tag}_tie${kind}_$index]
      if { $tie eq "NULL" } {
        utl::error FLW 984 "Instance ${tag}_tie${kind}_$index exists already."
      }
      set net [new_net ${tag}_tie${kind}_${index}_net]
      [$tie findITerm $tie_pin] connect $net
      foreach iterm [lrange $pins $first [expr { $first + $tie_max - 1 }]] {
        $iterm connect $net
      }
      lappend ties $tie
    }
  }

  # Rows of about 20 um, centred on (x, y), kept inside the core
  set all [concat $ties $cells]
  set core [$block getCoreArea]
  set row_width [expr { round(20.0 * [$block getDbUnitsPerMicron]) }]
  set height [[[lindex $all 0] getMaster] getHeight]
  set rows {}
  set row {}
  set width 0
  foreach inst $all {
    set w [[$inst getMaster] getWidth]
    if { $width > 0 && $width + $w > $row_width } {
      lappend rows [list $width $row]
      set row {}
      set width 0
    }
    lappend row $inst
    incr width $w
  }
  lappend rows [list $width $row]
  set top [expr { $y + [llength $rows] * $height / 2 }]
  set index 0
  foreach item $rows {
    lassign $item width row
    set cx [expr { min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width) }]
    set cy [expr { min(max($top - ($index + 1) * $height, [$core yMin]), [$core yMax] - $height) }]
    foreach inst $row {
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      incr cx [[$inst getMaster] getWidth]
    }
    incr index
  }

  # dont_touch once connected: ties, their nets and the gates, not the flop
  foreach tie $ties {
    $tie setDoNotTouch 1
    foreach iterm [$tie getITerms] {
      if { [$iterm isOutputSignal] } {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  foreach inst $cells {
    if { ![[$inst getMaster] isSequential] } {
      $inst setDoNotTouch 1
    }
  }

  set region [region_at $x $y]
  if { $region ne "" } {
    set group [lindex [$region getGroups] 0]
    foreach inst $all {
      $group addInst $inst
    }
  }
  return [list $all $region]
}

# ----------------------------------------------------------------------------
# Modules by domain
# ----------------------------------------------------------------------------

set spare_plan   [open $::env(RESULTS_DIR)/spare_plan.txt w]
set spare_report [open $::env(REPORTS_DIR)/3_spare_cells.rpt w]
puts $spare_plan "# Spare cells inserted after global placement: module domain instance master dont_touch"
puts $spare_report [format "# Spare modules: reach %.1f um from the module's centre (distance %s um less %s um of spread)" \
  [expr { double($::spare::reach) / $::spare::dbu }] $::env(SPARE_DISTANCE) $::env(SPARE_SPREAD)]
puts $spare_report [format "%-10s %-10s %9s %9s %8s  %s" module clock x_um y_um cells region]

set spare_modules 0
set spare_cells   0
foreach clock $::env(SPARE_CLOCKS) {
  set domain_tag [regsub {_clk$} $clock {}]
  set points [::spare::registers $clock]
  if { [llength $points] == 0 } {
    utl::error FLW 985 "Clock $clock has no registers."
  }
  set index 0
  foreach centre [::spare::cover $points] {
    lassign $centre x y
    set tag [format "spare_%s_%02d" $domain_tag $index]
    lassign [::spare::build_module $tag $x $y] cells region
    foreach inst $cells {
      puts $spare_plan [format "%s %s %s %s %d" $tag $clock [$inst getName] [[$inst getMaster] getName] \
        [$inst isDoNotTouch]]
    }
    puts $spare_report [format "%-10s %-10s %9.1f %9.1f %8d  %s" [string range $tag 6 end] $clock \
      [expr { double($x) / $::spare::dbu }] [expr { double($y) / $::spare::dbu }] [llength $cells] \
      [expr { $region eq "" ? "-" : [$region getName] }]]
    incr spare_cells [llength $cells]
    incr index
    incr spare_modules
  }
  utl::info FLW 986 "Spares: $index modules of $clock over [llength $points] registers."
}
close $spare_plan
close $spare_report
global_connect

utl::info FLW 987 "Spares: $spare_modules modules, $spare_cells cells; see 3_spare_cells.rpt."
