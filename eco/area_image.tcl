# ============================================================================
# area_image.tcl : picture of the patched area of L10
# ============================================================================
# Environment, besides the flow's own:
#   ECO_DEF       final DEF of L10
#   ECO_SPARES    spares_used.txt, instance in the first column
#   ECO_FREED     freed_gates.txt, instance in the first column
#   ECO_PATCHED   patched_nets.txt
#   ECO_RELEASED  released_nets.txt
#   ECO_IMAGE     the PNG to write
#
# Run in openroad with QT_QPA_PLATFORM=offscreen, as route_images.tcl.
# Over the dimmed cells: used spares in one colour, the freed gates, the
# lock register and the strike register in another, the patched nets'
# wires in a third and the released nets' in a fourth.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

set lock_register   {u_deskew.locked$_DFF_PP0_}
set strike_register spare_link_02_sdfrbpq_0
set margin          50.0
set image_width     1200

# Highlight groups, drawn in order: the cells go over the wires.
set patched_group  0
set released_group 1
set spare_group    2
set register_group 3

# First column of a list, without comments
proc first_column { file } {
  set names {}
  set stream [open $file r]
  while { [gets $stream line] >= 0 } {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    lappend names [lindex [split $line] 0]
  }
  close $stream
  return $names
}

proc find_insts { names } {
  set block [ord::get_db_block]
  set insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 850 "Instance $name is not in $::env(ECO_DEF)."
    }
    lappend insts $inst
  }
  return $insts
}

proc check_nets { names } {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 851 "Net $name is not in $::env(ECO_DEF)."
    }
  }
  return $names
}

# Tie nets whose loads the change took over keep no wire.
proc wired_nets { names } {
  set block [ord::get_db_block]
  set wired 0
  foreach name $names {
    if { [[$block findNet $name] getWire] ne "NULL" } {
      incr wired
    }
  }
  return $wired
}

# Box in microns over a list of instances
proc cells_box { insts } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  foreach inst $insts {
    set box [$inst getBBox]
    set x1 [expr { min($x1, [$box xMin]) }]
    set y1 [expr { min($y1, [$box yMin]) }]
    set x2 [expr { max($x2, [$box xMax]) }]
    set y2 [expr { max($y2, [$box yMax]) }]
  }
  return [list [expr { $x1 / $dbu }] [expr { $y1 / $dbu }] [expr { $x2 / $dbu }] [expr { $y2 / $dbu }]]
}

# ============================================================================
# Cells and nets
# ============================================================================

set spares    [find_insts [first_column $::env(ECO_SPARES)]]
set registers [find_insts [concat [first_column $::env(ECO_FREED)] [list $lock_register]]]
if { [lsearch -exact [first_column $::env(ECO_SPARES)] $strike_register] < 0 } {
  utl::error FLW 853 "$strike_register is not in $::env(ECO_SPARES)."
}
set patched  [check_nets [first_column $::env(ECO_PATCHED)]]
set released [check_nets [first_column $::env(ECO_RELEASED)]]

# The strike register is a used spare drawn with the registers.
set spare_cells    {}
set register_cells $registers
foreach inst $spares {
  if { [$inst getName] eq $strike_register } {
    lappend register_cells $inst
  } else {
    lappend spare_cells $inst
  }
}

# ============================================================================
# Window
# ============================================================================

lassign [cells_box [concat $spare_cells $register_cells]] left bottom right top
set window [list [expr { $left - $margin }] [expr { $bottom - $margin }] \
                 [expr { $right + $margin }] [expr { $top + $margin }]]

utl::info FLW 854 [format "Window x %.1f..%.1f um, y %.1f..%.1f um." \
  [lindex $window 0] [lindex $window 2] [lindex $window 1] [lindex $window 3]]
utl::info FLW 855 [format "Highlighted cells: %d used spares, %d freed gates and registers (%d in all)." \
  [llength $spare_cells] [llength $register_cells] [expr { [llength $spare_cells] + [llength $register_cells] }]]
utl::info FLW 856 [format "Highlighted nets: %d patched (%d wired), %d released (%d wired), %d in all." \
  [llength $patched] [wired_nets $patched] [llength $released] [wired_nets $released] \
  [expr { [llength $patched] + [llength $released] }]]

# ============================================================================
# Picture
# ============================================================================

# Used cells by spare module
set modules [dict create]
foreach inst $spares {
  regexp {^(spare_[a-z]+_[0-9]+)_} [$inst getName] -> module
  dict lappend modules $module $inst
}

proc labels { } {
  lassign $::window x1 y1 x2 y2
  dict for {module insts} $::modules {
    lassign [cells_box $insts] left bottom right top
    gui::add_label $left [expr { $top + 2 }] $module "bottom left" white 14
  }
  set block [ord::get_db_block]
  lassign [cells_box [lrange $::registers 0 end-1]] left bottom right top
  gui::add_label $left [expr { $bottom - 2 }] "freed gates" "top left" white 14
  lassign [cells_box [list [$block findInst $::lock_register]]] left bottom right top
  gui::add_label [expr { $right + 2 }] [expr { ($bottom + $top) / 2 }] u_deskew.locked "left center" white 14
  lassign [cells_box [list [$block findInst $::strike_register]]] left bottom right top
  gui::add_label [expr { $left - 2 }] [expr { ($bottom + $top) / 2 }] "strike register" "right center" white 14

  # Legend
  set step [expr { ($y2 - $y1) / 45.0 }]
  set y    [expr { $y2 - $step / 2 }]
  foreach {text color} [list "used spare cells ([llength $::spare_cells])" cyan \
                             "freed gates ([expr { [llength $::registers] - 1 }]), lock and strike registers" magenta \
                             "patched nets ([llength $::patched])" green \
                             "released nets ([llength $::released])" yellow] {
    gui::add_label [expr { $x1 + $step / 2 }] $y $text "top left" $color 14
    set y [expr { $y - $step }]
  }

  # Scale bar: save_image draws none, so a ruler stands in.
  set length 50
  set bar_y  [expr { $y1 + $step }]
  gui::add_ruler [expr { $x1 + $step }] $bar_y [expr { $x1 + $step + $length }] $bar_y
  gui::add_label [expr { $x1 + 1.5 * $step + $length }] $bar_y um "left center" white 14
}

proc area_picture { } {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Fills" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Rulers" visible true

  # Focused nets alone are drawn.
  foreach name [concat $::patched $::released] {
    gui::focus_net [[ord::get_db_block] findNet $name]
  }
  foreach inst $::spare_cells {
    gui::highlight_inst [$inst getName] $::spare_group
  }
  foreach inst $::register_cells {
    gui::highlight_inst [$inst getName] $::register_group
  }
  foreach name $::patched {
    gui::highlight_net $name $::patched_group
  }
  foreach name $::released {
    gui::highlight_net $name $::released_group
  }

  labels

  set width [expr { [lindex $::window 2] - [lindex $::window 0] }]
  save_image -area $::window -resolution [expr { $width / $::image_width }] $::env(ECO_IMAGE)
}

gui::show area_picture false
