# ============================================================================
# lock_eco.tcl : deskew lock change wired onto spare cells
# ============================================================================
# Environment, besides the flow's own:
#   ECO_BASE_DATABASE  routed database of the base layout
#   ECO_BASE_SDC       its constraints
#   ECO_SPARE_PLAN     spare_plan.txt of the base layout
#   ECO_NET_MAP        Tcl file of deskew_nets.py: the joined nets by function
#   ECO_WORK           folder for the patched database, DEF and lists

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db  $::env(ECO_BASE_DATABASE)
read_sdc $::env(ECO_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set work  $::env(ECO_WORK)
file mkdir $work

# ============================================================================
# Procedures
# ============================================================================

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc um { value } {
  return [format %.1f [expr { double($value) / $::dbu }]]
}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 801 "Net $name is not in the database."
  }
  return $net
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Source of a net through buffers, as {net inversions}
proc source_of { net } {
  set inversions 0
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return [list [$net getName] $inversions]
    }
    set master [[$driver getInst] getMaster]
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 || [$master isSequential] } {
      return [list [$net getName] $inversions]
    }
    if { [string match *inv* [$master getName]] } {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Every net whose pins change loses its wires and is routed again.
set patched [dict create]
proc touch { net } {
  dict set ::patched [$net getName] 1
}

# Spare gates and tie nets are dont_touch; the flag is lifted for the edit
# and put back, so that later repairs leave the new logic as it is.
proc join_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 802 "[$inst getName] has no pin $pin."
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    touch $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
}

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net eq "NULL" } {
    utl::error FLW 803 "Net $name exists already."
  }
  return $net
}

# ============================================================================
# Joined nets
# ============================================================================

# The net map names each term's net; its driver must still be the cell that
# the simulation found on it.
source $::env(ECO_NET_MAP)
set terms {ready mismatch}
for { set s 0 } { $s < 5 } { incr s } {
  lappend terms m0_$s m1_$s E_$s
}
utl::report [format "%-9s %-10s %-9s %s" term net polarity driver]
foreach term $terms {
  lassign $deskew_net($term) name polarity driver master
  set net [find_net $name]
  set found [driver_of $net]
  if { $found eq "" || [[$found getInst] getName] ne $driver } {
    utl::error FLW 804 "Net $name of $term is no longer driven by $driver."
  }
  set term_net($term)      $net
  set term_polarity($term) $polarity
  utl::report [format "%-9s %-10s %-9s %s (%s)" $term $name $polarity $driver $master]
}
foreach term {ready mismatch E_0 E_1 E_2 E_3 E_4} {
  set wanted [expr { [string match E_* $term] ? "true" : "inverted" }]
  if { $term_polarity($term) ne $wanted } {
    utl::error FLW 805 "The change takes $term in $wanted polarity, and found it $term_polarity($term)."
  }
}

# The lock register, by its output net
set locked_register [[driver_of [find_net u_deskew.locked]] getInst]
set reference [centre $locked_register]
utl::report "Lock register [$locked_register getName] at ([um [lindex $reference 0]], [um [lindex $reference 1]]) um"

# ============================================================================
# Spare modules
# ============================================================================

# Modules of link_clk from the plan, each with its cells still tied
set module_cells [dict create]
set stream [open $::env(ECO_SPARE_PLAN) r]
while { [gets $stream line] >= 0 } {
  if { [string match "#*" $line] || [llength $line] != 5 } {
    continue
  }
  lassign $line module clock name master dont_touch
  if { $clock ne "link_clk" } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 806 "Spare $name of the plan is not in the database."
  }
  dict lappend module_cells $module $inst
}
close $stream

set ranked {}
dict for {module cells} $module_cells {
  set sx 0
  set sy 0
  foreach inst $cells {
    lassign [centre $inst] x y
    incr sx $x
    incr sy $y
  }
  set point [list [expr { $sx / [llength $cells] }] [expr { $sy / [llength $cells] }]]
  set module_centre($module) $point
  lappend ranked [list [distance $point $reference] $module]
}

# The two modules nearest the lock register take the slots that set the
# lock term: the nearer one slots 0 and 1, the other slots 2 and 3. A third,
# nearest to the second and to the lock logic together, takes the strike
# register and the chain's last step, which only the register reads. Wire
# between the modules costs more than the gates: the placement estimate
# gave the lock term 1.6 ns of setup slack with every gate at the lock
# logic, and a miss of 2.7 ns with the gates spread over five modules.
set ranked [lsort -integer -index 0 $ranked]
set first  [lindex $ranked 0 1]
set second [lindex $ranked 1 1]
set third  ""
foreach row [lrange $ranked 2 end] {
  set module [lindex $row 1]
  set cost [expr { [distance $module_centre($module) $module_centre($second)] \
                 + [distance $module_centre($module) $reference] }]
  if { $third eq "" || $cost < $third_cost } {
    set third      $module
    set third_cost $cost
  }
}
set chosen [list $first $second $third]
utl::report [format "%-14s %-22s %9s %9s %13s" module role x_um y_um from_lock_um]
foreach module $chosen role {"slots 0 and 1" "slots 2 and 3" "strike register"} {
  lassign $module_centre($module) x y
  utl::report [format "%-14s %-22s %9s %9s %13s" $module $role [um $x] [um $y] \
    [um [distance $module_centre($module) $reference]]]
}

# Free cells of the chosen modules by kind; every input still on a tie
set free [dict create]
foreach module $chosen {
  foreach inst [dict get $module_cells $module] {
    set master [[$inst getMaster] getName]
    if { [string match *tie* $master] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set driver [driver_of [$iterm getNet]]
      if { $driver eq "" || ![string match *tie* [[[$driver getInst] getMaster] getName]] } {
        utl::error FLW 807 "[$inst getName]/[[$iterm getMTerm] getName] is not on a tie; the module is in use."
      }
    }
    regsub {^sg13g2_} $master {} kind
    regsub {_[0-9]+$} $kind {} kind
    dict lappend free "$module $kind" $inst
    set module_of([$inst getName]) $module
  }
}

set used {}
proc take { kind module function } {
  set key "$module $kind"
  if { ![dict exists $::free $key] || [llength [dict get $::free $key]] == 0 } {
    utl::error FLW 808 "No free $kind is left in $module."
  }
  set inst [lindex [dict get $::free $key] 0]
  dict set ::free $key [lrange [dict get $::free $key] 1 end]
  lappend ::used [list $inst $function]
  return $inst
}

proc gate { kind module function output inputs } {
  set inst [take $kind $module $function]
  foreach {pin net} $inputs {
    join_pin $inst $pin $net
  }
  join_pin $inst [expr { $kind in {mux2 xor2 buf} ? "X" : "Y" }] $output
  return $inst
}

# ============================================================================
# Freed gates of the old mismatch term
# ============================================================================

# The old term is the nor2b that drives !mismatch, the nand3 and the
# inverter on its inputs, and the nand2 ahead of the inverter. Each drives
# only the next, so the change frees all four, and they sit at the lock
# logic where the marker nets start. They take the end of the new term, and
# the nor2b goes on driving the lock logic's net.
proc single_driver { iterm kind } {
  set net    [$iterm getNet]
  set driver [driver_of $net]
  if { $driver eq "" || [llength [loads_of $net]] != 1 } {
    utl::error FLW 812 "Net [$net getName] of the old mismatch term is not a single link."
  }
  set inst [$driver getInst]
  if { ![string match sg13g2_${kind}_* [[$inst getMaster] getName]] } {
    utl::error FLW 813 "[$inst getName] is [[$inst getMaster] getName], not a $kind."
  }
  return $inst
}

set keep_gate [[driver_of $term_net(mismatch)] getInst]
if { ![string match sg13g2_nor2b_* [[$keep_gate getMaster] getName]] } {
  utl::error FLW 813 "[$keep_gate getName] is [[$keep_gate getMaster] getName], not a nor2b."
}
set hit_gate    [single_driver [$keep_gate findITerm A] nand3]
set invert_gate [single_driver [$keep_gate findITerm B_N] inv]
set last_gate   [single_driver [$invert_gate findITerm A] nand2]
set keep        $term_net(mismatch)
set last_ok     [[$last_gate findITerm Y] getNet]
set differ(4)   [[$invert_gate findITerm Y] getNet]

set freed {}
proc rewire { inst function inputs } {
  foreach {pin net} $inputs {
    join_pin $inst $pin $net
  }
  lappend ::freed [list $inst $function]
}

# ============================================================================
# Lock logic
# ============================================================================

# Terms by slot s: differ(s) = !E_s, one marker without its partner; the
# chain is high while one unmatched marker is held before slot s, and
# chain_n is its complement; hit(s) = chain(s) & differ(s) loses lock, and
# ok(s) is its complement. The lanes agree where E_s is set, so lane 0's
# marker with E_s stands for both. Slots 0, 1, 2 and 4 have the markers'
# complements, slot 3 the markers themselves.
foreach s {0 1 2 4} {
  foreach lane {m0 m1} {
    if { $term_polarity(${lane}_$s) ne "inverted" } {
      utl::error FLW 809 "The lock logic takes !${lane}_$s and found ${lane}_$s."
    }
    set not_${lane}($s) $term_net(${lane}_$s)
  }
}
foreach lane {m0 m1} {
  if { $term_polarity(${lane}_3) ne "true" } {
    utl::error FLW 809 "The lock logic takes ${lane}_3 and found !${lane}_3."
  }
}
for { set s 0 } { $s < 5 } { incr s } {
  set E($s) $term_net(E_$s)
}

set strike      [new_net u_deskew.strike]
set chain_n0    [new_net u_deskew.strike_chain_n0]
set differ(0)   [new_net u_deskew.marker_differ0]
set ok(0)       [new_net u_deskew.strike_ok0]
set any0        [new_net u_deskew.marker_any0]
set chain_n1    [new_net u_deskew.strike_chain_n1]
set both1       [new_net u_deskew.marker_both1]
set chain2_near [new_net u_deskew.strike_chain2_near]
set chain2      [new_net u_deskew.strike_chain2]
set hit(1)      [new_net u_deskew.strike_hit1]
set ok(1)       [new_net u_deskew.strike_ok1]
set differ(2)   [new_net u_deskew.marker_differ2]
set chain_n3    [new_net u_deskew.strike_chain_n3]
set ok(2)       [new_net u_deskew.strike_ok2]
set hit(2)      [new_net u_deskew.strike_hit2]
set both3_n     [new_net u_deskew.marker_both3_n]
set differ(3)   [new_net u_deskew.marker_differ3]
set chain4      [new_net u_deskew.strike_chain4]
set hit(3)      [new_net u_deskew.strike_hit3]
set ok23_near   [new_net u_deskew.strike_ok23_near]
set ok23        [new_net u_deskew.strike_ok23]
set differ_last [new_net u_deskew.strike_differ4]
set chain_n5    [new_net u_deskew.strike_chain_n5]
set next        [new_net u_deskew.strike_next]

# The two nets between the modules and back to the lock logic have the
# modules' buffers as drivers, since the a21oi and nor2 that make them
# are too weak for about 200 um of wire.

# Slots 0 and 1
gate inv   $first  "differ0 = !E_0"                         $differ(0)   [list A $E(0)]
gate nand2 $first  "ok0 = !(strike & differ0)"              $ok(0)       [list A $strike B $differ(0)]
gate nand2 $first  "any0 = !E_0 | m0_0"                     $any0        [list A $E(0) B $not_m0(0)]
gate mux2  $first  "chain_n1 = any0 ? E_0 : chain_n0"       $chain_n1    [list S $any0 A0 $chain_n0 A1 $E(0)]
gate nor2  $first  "both1 = m0_1 & m1_1"                    $both1       [list A $not_m0(1) B $not_m1(1)]
gate a21oi $first  "chain2 = !(E_1 & chain_n1 | both1)"     $chain2_near [list A1 $E(1) A2 $chain_n1 B1 $both1]
gate buf   $first  "chain2 to slots 2 and 3"                $chain2      [list A $chain2_near]
gate nor2  $first  "hit1 = !chain_n1 & !E_1"                $hit(1)      [list A $chain_n1 B $E(1)]
gate inv   $first  "ok1 = !hit1"                            $ok(1)       [list A $hit(1)]

# Slots 2 and 3
gate inv   $second "differ2 = !E_2"                         $differ(2)   [list A $E(2)]
gate a21oi $second "chain_n3 = !(!m0_2 & chain2 | differ2)" $chain_n3    [list A1 $not_m0(2) A2 $chain2 B1 $differ(2)]
gate nand2 $second "ok2 = !(chain2 & differ2)"              $ok(2)       [list A $chain2 B $differ(2)]
gate inv   $second "hit2 = !ok2"                            $hit(2)      [list A $ok(2)]
gate nand2 $second "both3_n = !(m0_3 & m1_3)"               $both3_n     [list A $term_net(m0_3) B $term_net(m1_3)]
gate xor2  $second "differ3 = m0_3 ^ m1_3"                  $differ(3)   [list A $term_net(m0_3) B $term_net(m1_3)]
gate mux2  $second "chain4 = chain_n3 ? differ3 : both3_n"  $chain4      [list S $chain_n3 A0 $both3_n A1 $differ(3)]
gate nor2  $second "hit3 = !chain_n3 & !E_3"                $hit(3)      [list A $chain_n3 B $E(3)]
gate nor2  $second "ok23 = !(hit2 | hit3)"                  $ok23_near   [list A $hit(2) B $hit(3)]
gate buf   $second "ok23 to the lock logic"                 $ok23        [list A $ok23_near]

# Slot 4 and the lock term, on the freed gates
rewire $invert_gate "differ4 = !E_4"              [list A $E(4)]
rewire $last_gate   "ok4 = !(chain4 & differ4)"   [list A $chain4 B $differ(4)]
rewire $hit_gate    "hits = !(ok0 & ok1 & ok23)"  [list A $ok(1) B $ok(0) C $ok23]
rewire $keep_gate   "marker_lose_n = !hits & ok4" [list B_N $last_ok]

# Strike register and the chain's last step
gate inv   $third  "chain_n0 = !strike"                     $chain_n0    [list A $strike]
gate xor2  $third  "differ4 = !m0_4 ^ !m1_4"                $differ_last [list A $not_m0(4) B $not_m1(4)]
gate a21oi $third  "chain_n5 = !(!m0_4 & chain4 | differ4)" $chain_n5    [list A1 $not_m0(4) A2 $chain4 B1 $differ_last]
gate nor2  $third  "strike_next = ready & !chain_n5"        $next        [list A $term_net(ready) B $chain_n5]

set stream [open $work/freed_gates.txt w]
puts $stream "# instance master function"
foreach row $freed {
  lassign $row inst function
  puts $stream [format "%-26s %-18s %s" [$inst getName] [[$inst getMaster] getName] $function]
  utl::report "Freed gate [$inst getName] ([[$inst getMaster] getName]): $function"
}
close $stream
utl::report "The lock term stays on [$keep getName], driven by [$keep_gate getName]."

# ============================================================================
# Strike register
# ============================================================================

set flop [take sdfrbpq $third "strike register"]
set flop_point [centre $flop]
join_pin $flop D $next
join_pin $flop Q $strike

# Nets of the link registers that feed a pin of the register nearest the
# spare flop, among those with room under the fanout limit and with the
# same source as the lock register's pin
set max_fanout 8
set link_registers {}
foreach register [all_registers -clock [get_clocks link_clk] -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if { [string match spare_* [$inst getName]] || ![string match CORE* [[$inst getMaster] getType]] } {
    continue
  }
  lappend link_registers $inst
}

proc nearest_net { pin } {
  set source [source_of [[$::locked_register findITerm $pin] getNet]]
  set best ""
  set seen [dict create]
  foreach inst $::link_registers {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    if { [llength [loads_of $net]] >= $::max_fanout || [source_of $net] ne $source } {
      continue
    }
    set near ""
    foreach other [$net getITerms] {
      set d [distance [centre [$other getInst]] $::flop_point]
      if { $near eq "" || $d < $near } {
        set near $d
      }
    }
    if { $best eq "" || $near < [lindex $best 0] } {
      set best [list $near $net]
    }
  }
  if { $best eq "" } {
    utl::error FLW 810 "No net for pin $pin of the strike register."
  }
  lassign $best near net
  utl::report "Strike register $pin on [$net getName], [llength [loads_of $net]] loads, nearest pin [um $near] um away"
  return $net
}

join_pin $flop CLK     [nearest_net CLK]
join_pin $flop RESET_B [nearest_net RESET_B]
join_pin $flop SCE     [nearest_net SCE]

# Scan chain: the link register B nearest by added wire whose scan input
# comes from another link register A; A's net then feeds the spare flop, and
# the strike register feeds B.
set best ""
foreach inst $link_registers {
  set iterm [$inst findITerm SCD]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    continue
  }
  set net [$iterm getNet]
  set driver [driver_of $net]
  if { $driver eq "" } {
    continue
  }
  set root [source_of $net]
  set root_driver [driver_of [find_net [lindex $root 0]]]
  if { [lindex $root 1] != 0 || $root_driver eq "" || [lsearch -exact $link_registers [$root_driver getInst]] < 0 } {
    continue
  }
  set from [centre [$driver getInst]]
  set to   [centre $inst]
  set added [expr { [distance $from $flop_point] + [distance $flop_point $to] - [distance $from $to] }]
  if { $best eq "" || $added < [lindex $best 0] } {
    set best [list $added $inst $net [$root_driver getInst]]
  }
}
if { $best eq "" } {
  utl::error FLW 811 "No scan chain link between two link registers was found."
}
lassign $best added chain_next chain_net chain_previous
utl::report "Scan chain cut between [$chain_previous getName] and [$chain_next getName] on [$chain_net getName], [um $added] um added"
join_pin $flop SCD $chain_net
join_pin $chain_next SCD $strike

# ============================================================================
# Spares used
# ============================================================================

set stream [open $work/spares_used.txt w]
puts $stream "# instance master module function"
foreach row $used {
  lassign $row inst function
  puts $stream [format "%-26s %-18s %-14s %s" [$inst getName] [[$inst getMaster] getName] \
    $module_of([$inst getName]) $function]
}
close $stream
utl::report "[llength $used] spare cells used; see spares_used.txt."

# ============================================================================
# Timing of the new paths
# ============================================================================

# Ends of the new paths, for the report after routing
set ends [list [$flop findITerm D] [$flop findITerm SCD] [$chain_next findITerm SCD] \
  [$locked_register findITerm D]]
foreach iterm [loads_of $keep] {
  lappend ends $iterm
}
set stream [open $work/new_path_ends.txt w]
foreach iterm $ends {
  puts $stream "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
close $stream

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  foreach iterm $ends {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    report_checks -through $pin -path_delay min_max -corner $corner -format end -no_line_splits
  }
}

# ============================================================================
# Patched nets
# ============================================================================

foreach name [dict keys $patched] {
  set net [find_net $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set stream [open $work/patched_nets.txt w]
foreach name [lsort [dict keys $patched]] {
  puts $stream $name
}
close $stream
utl::report "[dict size $patched] nets lose their wires; see patched_nets.txt."

write_db  $work/patched.odb
write_def $work/patched.def
