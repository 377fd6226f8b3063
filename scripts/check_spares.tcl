# ============================================================================
# check_spares.tcl : spare cells of one stage's database against their plan
# ============================================================================
# Environment:
#   DATABASE  the stage's database
#   PLAN      spare_plan.txt, written when the spares were inserted
#   MODULE    the module's mix as in SPARE_MODULE (master count ...)
#   DISTANCE  largest register-to-module distance allowed, um (Manhattan)
#   LIBS      Liberty files, for the registers' clocks
#   SDC       constraints of the stage
#   STAGE     name printed in the report
#   REPORT    report file
#   USED      optional: spares that an ECO connected, one a line
#             (instance master module function)
#
# Misses:
#   - a planned spare missing, of another master, with another dont_touch
#     flag, or not placed; a spare_ cell that the plan does not hold
#   - a module whose cells by kind differ from MODULE and its ties
#   - an input pin not tied by a tie cell of its own module, a tie that
#     drives a pin outside its module, an output that reaches any pin, or a
#     spare pin on a clock net: these would put a spare into a scan chain,
#     a clock tree or the function
#   - a register farther than DISTANCE from every module of its clock
#   - with USED: a used spare that the plan does not hold as listed, an
#     input of it open or still tied, or an output that reaches nothing
# Used spares are left out of the module counts and centres, so that the
# kinds, regions and distances are those of the plan minus them.
# The last line is "spare-check STAGE: PASS" or "spare-check STAGE: FAIL".

foreach name {DATABASE PLAN MODULE DISTANCE LIBS SDC STAGE REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "spare-check: $name is not set"
    puts "spare-check: FAIL"
    exit 1
  }
}
foreach name {DATABASE PLAN SDC} {
  if { ![file exists $::env($name)] } {
    puts "spare-check: $::env($name) does not exist"
    puts "spare-check $::env(STAGE): FAIL"
    exit 1
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set stage  $::env(STAGE)
set misses {}

proc miss { text } {
  global misses
  lappend misses $text
}

proc kind { master_name } {
  regsub {^sg13g2_} $master_name {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}

proc plain { name } {
  return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set plan        [dict create]
set module_of   [dict create]
set domain_of   [dict create]
set module_list {}
set stream [open $::env(PLAN) r]
set line_number 0
while { [gets $stream line] >= 0 } {
  incr line_number
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  if { [llength $line] != 5 || ![string is integer -strict [lindex $line 4]] } {
    puts "spare-check: line $line_number of the plan is not read: $line"
    puts "spare-check $stage: FAIL"
    exit 1
  }
  lassign $line module clock inst master dont_touch
  dict set plan $inst [list $master $dont_touch]
  dict set module_of $inst $module
  if { ![dict exists $domain_of $module] } {
    lappend module_list $module
  }
  dict set domain_of $module $clock
}
close $stream
if { [dict size $plan] == 0 } {
  puts "spare-check: the plan holds no spare"
  puts "spare-check $stage: FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Spares used by an ECO
# ----------------------------------------------------------------------------

set used      [dict create]
set used_rows {}
if { [info exists ::env(USED)] && $::env(USED) ne "" } {
  if { ![file exists $::env(USED)] } {
    puts "spare-check: $::env(USED) does not exist"
    puts "spare-check $stage: FAIL"
    exit 1
  }
  set stream [open $::env(USED) r]
  set line_number 0
  while { [gets $stream line] >= 0 } {
    incr line_number
    if { [string match "#*" [string trim $line]] || [string trim $line] eq "" } {
      continue
    }
    if { ![regexp {^\s*([^\s,]+),?\s+([^\s,]+),?\s+([^\s,]+),?\s+(.*\S)\s*$} $line -> inst master module function] } {
      puts "spare-check: line $line_number of [file tail $::env(USED)] is not read: $line"
      puts "spare-check $stage: FAIL"
      exit 1
    }
    if { [dict exists $used $inst] } {
      miss "$inst is listed twice as used"
      continue
    }
    dict set used $inst $function
    lappend used_rows [list $inst $master $module $function]
    if { ![dict exists $plan $inst] } {
      miss "used $inst is not in the plan"
    } elseif { [lindex [dict get $plan $inst] 0] ne $master || [dict get $module_of $inst] ne $module } {
      miss "used $inst is listed as $master of $module, planned [lindex [dict get $plan $inst] 0] of [dict get $module_of $inst]"
    }
  }
  close $stream
  if { [dict size $used] == 0 } {
    miss "[file tail $::env(USED)] lists no used spare"
  }
}

# The module's mix, with the ties that the plan gives each module
set mix [dict create]
foreach {master count} $::env(MODULE) {
  dict incr mix [kind $master] $count
}

# ----------------------------------------------------------------------------
# Cells against the plan
# ----------------------------------------------------------------------------

set found          [dict create]
set by_kind        [dict create]
set by_module      [dict create]
set used_by_module [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if { ![string match spare_* $name] } {
    continue
  }
  if { ![dict exists $plan $name] } {
    miss "$name is not in the plan"
    continue
  }
  dict set found $name $inst
  lassign [dict get $plan $name] master dont_touch
  set actual [[$inst getMaster] getName]
  if { $actual ne $master } {
    miss "$name is $actual, planned $master"
  }
  if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER} } {
    miss "$name is [$inst getPlacementStatus]"
  }
  set module [dict get $module_of $name]
  if { [dict exists $used $name] } {
    dict incr used_by_module "$module [kind $actual]"
    continue
  }
  if { [$inst isDoNotTouch] != $dont_touch } {
    miss "$name has dont_touch [$inst isDoNotTouch], planned $dont_touch"
  }
  dict incr by_kind [kind $actual]
  dict incr by_module "$module [kind $actual]"
}
dict for {name entry} $plan {
  if { ![dict exists $found $name] } {
    miss "$name ([lindex $entry 0]) is missing"
  }
}

foreach module $module_list {
  dict for {kind count} $mix {
    set have [expr { [dict exists $by_module "$module $kind"] ? [dict get $by_module "$module $kind"] : 0 }]
    if { [dict exists $used_by_module "$module $kind"] } {
      set taken [dict get $used_by_module "$module $kind"]
      if { $have != $count - $taken } {
        miss "$module has $have $kind left, the mix $count less $taken used"
      }
    } elseif { $have != $count } {
      miss "$module has $have $kind, the mix $count"
    }
  }
  foreach tie {tiehi tielo} {
    if { ![dict exists $by_module "$module $tie"] } {
      miss "$module has no $tie"
    }
  }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# A used spare is part of the function: each input on a net that no spare
# tie drives, each output on a net with a load, and a clock only at its
# register clock pin.
dict for {name inst} $found {
  if { ![dict exists $used $name] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" && ![get_property [get_pins $name/$pin] is_register_clock] } {
      miss "used $name/$pin is on clock net [plain [$net getName]]"
    }
    if { [$iterm isInputSignal] } {
      if { $net eq "NULL" } {
        miss "used $name/$pin is open"
        continue
      }
      foreach other [$net getITerms] {
        set driver [plain [[$other getInst] getName]]
        if { [$other isOutputSignal] && [dict exists $module_of $driver] && [string match *_tie* $driver] } {
          miss "used $name/$pin is still tied by $driver"
        }
      }
    } elseif { [$iterm isOutputSignal] } {
      if { $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
        miss "used $name/$pin reaches nothing"
      }
    }
  }
}

dict for {name inst} $found {
  if { [dict exists $used $name] } {
    continue
  }
  set module [dict get $module_of $name]
  set is_tie [string match *tie* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      miss "$name/$pin is on clock net [plain [$net getName]]"
    }
    if { [$iterm isInputSignal] } {
      if { $net eq "NULL" } {
        miss "$name/$pin is open"
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          lappend drivers [plain [[$other getInst] getName]]
        }
      }
      if { [llength [$net getBTerms]] > 0 || [llength $drivers] != 1 } {
        miss "$name/$pin is driven by [join $drivers ,] [llength [$net getBTerms]] ports, not by one tie"
        continue
      }
      set driver [lindex $drivers 0]
      if { ![dict exists $module_of $driver] || [dict get $module_of $driver] ne $module || \
           ![string match *_tie* $driver] } {
        miss "$name/$pin is driven by $driver, not by a tie of $module"
      }
    } elseif { [$iterm isOutputSignal] && $net ne "NULL" } {
      foreach other [$net getITerms] {
        if { $other eq $iterm } {
          continue
        }
        set load [plain [[$other getInst] getName]]
        if { !$is_tie || ![dict exists $module_of $load] || [dict get $module_of $load] ne $module } {
          miss "$name/$pin reaches $load/[[$other getMTerm] getName]"
        }
      }
      if { [llength [$net getBTerms]] > 0 } {
        miss "$name/$pin reaches a port"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Module centres, regions and distances
# ----------------------------------------------------------------------------

# Regions by query: the corridor east of the macro columns, the bands north
# and south of the macro rows, and the channels between.
set macro_east  ""
set macro_north ""
set macro_south ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set macro_east  [expr { $macro_east  eq "" ? [$box xMax] : max($macro_east,  [$box xMax]) }]
  set macro_north [expr { $macro_north eq "" ? [$box yMax] : max($macro_north, [$box yMax]) }]
  set macro_south [expr { $macro_south eq "" ? [$box yMin] : min($macro_south, [$box yMin]) }]
}
if { $macro_east eq "" } {
  miss "the database holds no macro, so no region is known"
}

proc region { x y } {
  global macro_east macro_north macro_south
  if { $x >= $macro_east } {
    return "bypass corridor"
  } elseif { $y >= $macro_north } {
    return "north band"
  } elseif { $y <= $macro_south } {
    return "south band"
  }
  return "centre and row channels"
}

set centres [dict create]
set sums    [dict create]
dict for {name inst} $found {
  if { [dict exists $used $name] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend sums [dict get $module_of $name] \
    [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}
set regions     [dict create]
set region_left [dict create]
set region_used [dict create]
set module_rows {}
foreach module $module_list {
  if { ![dict exists $sums $module] } {
    continue
  }
  set sx 0.0
  set sy 0.0
  foreach point [dict get $sums $module] {
    set sx [expr { $sx + [lindex $point 0] }]
    set sy [expr { $sy + [lindex $point 1] }]
  }
  set count [llength [dict get $sums $module]]
  set cx [expr { $sx / $count }]
  set cy [expr { $sy / $count }]
  set taken 0
  foreach key [dict keys $used_by_module "$module *"] {
    incr taken [dict get $used_by_module $key]
  }
  dict lappend centres [dict get $domain_of $module] [list $cx $cy $module]
  if { $macro_east ne "" } {
    set key "[region $cx $cy]|[dict get $domain_of $module]"
    dict incr regions $key
    dict incr region_left $key $count
    dict incr region_used $key $taken
    lappend module_rows [list $module [dict get $domain_of $module] [expr { $cx / $dbu }] [expr { $cy / $dbu }] \
                          $count [region $cx $cy] $taken]
  }
}

set limit [expr { $::env(DISTANCE) * $dbu }]
set distance_rows {}
foreach clock [lsort -unique [dict values $domain_of]] {
  set worst 0.0
  set worst_name ""
  set registers 0
  set modules [expr { [dict exists $centres $clock] ? [dict get $centres $clock] : {} }]
  foreach register [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if { ![string match CORE* [[$inst getMaster] getType]] || [string match spare_* [plain [$inst getName]]] } {
      continue
    }
    incr registers
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set best ""
    foreach centre $modules {
      set d [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }]
      if { $best eq "" || $d < $best } {
        set best $d
      }
    }
    if { $best eq "" } {
      miss "clock $clock has no spare module"
      break
    }
    if { $best > $worst } {
      set worst $best
      set worst_name [plain [$inst getName]]
    }
    if { $best > $limit } {
      miss [format "register %s of %s is %.1f um from the nearest module" [plain [$inst getName]] $clock \
        [expr { $best / $dbu }]]
    }
  }
  if { $registers == 0 } {
    miss "clock $clock has no registers"
  }
  lappend distance_rows [list $clock [llength $modules] $registers [expr { $worst / $dbu }] $worst_name]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# With USED, the kinds, regions and modules count the cells left and the
# cells used apart, and the used spares are listed with their function.
set used_by_kind [dict create]
dict for {key count} $used_by_module {
  dict incr used_by_kind [lindex $key 1] $count
}
set with_used [expr { [dict size $used] > 0 }]
set used_found 0
foreach row $used_rows {
  if { [dict exists $found [lindex $row 0]] } {
    incr used_found
  }
}

set report [open $::env(REPORT) w]
foreach channel [list stdout $report] {
  puts $channel "# Spare cells of $stage, [file tail $::env(DATABASE)], against [file tail $::env(PLAN)]"
  puts $channel "# Written by scripts/check_spares.tcl (make spare-check); module centres are the mean of the cells' centres, in um from the die's origin"
  puts $channel [format "modules %d, cells %d of %d planned" [llength $module_list] [dict size $found] [dict size $plan]]
  if { $with_used } {
    puts $channel "# Used spares from [file tail $::env(USED)]; centres, regions and distances count the cells left"
    puts $channel [format "used %d, left %d" $used_found [expr { [dict size $found] - $used_found }]]
    puts $channel [format "%-10s %6s %6s" kind left used]
    foreach kind [lsort [dict keys [dict merge $by_kind $used_by_kind]]] {
      puts $channel [format "%-10s %6d %6d" $kind [expr { [dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0 }] \
        [expr { [dict exists $used_by_kind $kind] ? [dict get $used_by_kind $kind] : 0 }]]
    }
    puts $channel [format "%-26s %-9s %7s %6s %6s" region clock modules left used]
    foreach key [lsort [dict keys $regions]] {
      lassign [split $key |] region clock
      puts $channel [format "%-26s %-9s %7d %6d %6d" $region $clock [dict get $regions $key] \
        [dict get $region_left $key] [dict get $region_used $key]]
    }
  } else {
    puts $channel [format "%-10s %6s" kind cells]
    foreach kind [lsort [dict keys $by_kind]] {
      puts $channel [format "%-10s %6d" $kind [dict get $by_kind $kind]]
    }
    puts $channel [format "%-26s %-9s %7s" region clock modules]
    foreach key [lsort [dict keys $regions]] {
      lassign [split $key |] region clock
      puts $channel [format "%-26s %-9s %7d" $region $clock [dict get $regions $key]]
    }
  }
  puts $channel [format "%-9s %7s %9s %13s  %s" clock modules registers largest_um register]
  foreach row $distance_rows {
    lassign $row clock modules registers worst name
    puts $channel [format "%-9s %7d %9d %13.1f  %s" $clock $modules $registers $worst $name]
  }
  if { $with_used } {
    puts $channel [format "%-26s %-18s %-14s %s" used master module function]
    foreach row $used_rows {
      puts $channel [format "%-26s %-18s %-14s %s" {*}$row]
    }
  }
  if { $channel eq $report } {
    if { $with_used } {
      puts $channel [format "%-14s %-9s %9s %9s %6s %6s  %s" module clock x_um y_um left used region]
      foreach row $module_rows {
        lassign $row module clock x y count region taken
        puts $channel [format "%-14s %-9s %9.1f %9.1f %6d %6d  %s" $module $clock $x $y $count $taken $region]
      }
    } else {
      puts $channel [format "%-14s %-9s %9s %9s %6s  %s" module clock x_um y_um cells region]
      foreach row $module_rows {
        lassign $row module clock x y count region
        puts $channel [format "%-14s %-9s %9.1f %9.1f %6d  %s" $module $clock $x $y $count $region]
      }
    }
  }
  foreach text [lrange $misses 0 49] {
    puts $channel "MISS $text"
  }
  if { [llength $misses] > 50 } {
    puts $channel "MISS ... [expr { [llength $misses] - 50 }] more"
  }
  puts $channel "spare-check $stage: [expr { [llength $misses] == 0 ? "PASS" : "FAIL" }]"
}
close $report
exit [expr { [llength $misses] == 0 ? 0 : 1 }]
