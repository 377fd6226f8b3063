# ============================================================================
# held_route.tcl : routing of the patched nets with all else held
# ============================================================================
# Environment, besides the flow's own:
#   ECO_WORK  folder of patched.def and patched_nets.txt; routed.def goes there
#
# The detailed router moves sound wires of other nets to make way, FIXED or
# dont_touch alike. This scratch session reads the patched layout from DEF,
# turns every other net's wires into special wiring, which the router takes
# as obstructions, and routes the patched nets alone. The metal fill goes
# first: the nets route as if it were absent, and the splice takes out the
# fill that the new wires need.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_WORK)/patched.def

set block [ord::get_db_block]

set patched [dict create]
set stream [open $::env(ECO_WORK)/patched_nets.txt r]
while { [gets $stream name] >= 0 } {
  if { [$block findNet $name] eq "NULL" } {
    utl::error FLW 820 "Patched net $name is not in patched.def."
  }
  dict set patched $name 1
}
close $stream

# ============================================================================
# Held wiring
# ============================================================================

foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# A spare's output pin had no net in the base layout, so the router let
# other wires pass over it, and it has no access point left. Nets with a
# shape on Metal1 or Metal2, or a via from either, within the access halo
# of such a pin are released: they lose their wires, are routed again with
# the patched nets, and the splice names them.
set halo [expr { round(0.3 * [$block getDbUnitsPerMicron]) }]
set access_layers {Metal1 Metal2}
set shut_pins {}
dict for {name flag} $patched {
  foreach iterm [[$block findNet $name] getITerms] {
    if { [string match spare_* [[$iterm getInst] getName]] && [$iterm isOutputSignal] } {
      set box [$iterm getBBox]
      lappend shut_pins [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
                              [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
    }
  }
}

proc near_pin { x1 y1 x2 y2 } {
  foreach box $::shut_pins {
    if { $x1 < [lindex $box 2] && $x2 > [lindex $box 0] && $y1 < [lindex $box 3] && $y2 > [lindex $box 1] } {
      return 1
    }
  }
  return 0
}

set walker [odb::dbWireShapeItr]
set shape  [odb::dbShape]
set released {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $patched [$net getName]] || [$net getWire] eq "NULL" } {
    continue
  }
  $walker begin [$net getWire]
  while { [$walker next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if { $layer in $access_layers && [near_pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
      lappend released [$net getName]
      break
    }
  }
}
set stream [open $::env(ECO_WORK)/released_nets.txt w]
foreach name $released {
  puts $stream $name
  dict set patched $name 1
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
close $stream
utl::report "[llength $released] nets over spare output pins are released: [join $released { }]"

set held_nets   0
set held_shapes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $patched [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while { [$walker next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held_nets
}
utl::report "Held $held_nets nets with $held_shapes shapes as special wiring."

# ============================================================================
# Routing
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -guide_file $::env(ECO_WORK)/route.guide
detailed_route -output_drc $::env(ECO_WORK)/route_drc.rpt -verbose 1

# The router's own count, from its report of what is left
set stream [open $::env(ECO_WORK)/route_drc.rpt r]
set violations [regexp -all -nocase -line {violation type} [read $stream]]
close $stream
utl::report "Routing violations left: $violations"
if { $violations > 0 } {
  utl::error FLW 821 "The patched nets route with $violations violations; see route_drc.rpt."
}

# ============================================================================
# Patched nets alone
# ============================================================================

# The special copies stay behind: DEF cannot hold some of their shapes, and
# only the patched nets' wiring is taken back.
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $::env(ECO_WORK)/routed.def
