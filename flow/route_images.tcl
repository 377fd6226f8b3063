# ============================================================================
# route_images.tcl : pictures of the routed block, its clock trees and spares
# ============================================================================

# Run in openroad with QT_QPA_PLATFORM=offscreen, on the final DEF, since
# the layout tool draws no pictures and its database is not openroad's.
# Each clock port's tree gets a highlight colour of its own.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# Nets of each clock's tree, walked from its port through every cell whose
# output drives another clock net
proc tree_nets { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    return {}
  }
  set found   {}
  set pending [list [$bterm getNet]]
  while { [llength $pending] > 0 } {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found [$net getName]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      foreach pin [[$iterm getInst] getITerms] {
        set next [$pin getNet]
        if { [$pin isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK" && \
             [$next getName] ni $found && $next ni $pending } {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

proc pictures { } {
  set block  [ord::get_db_block]
  set height [expr { double([[$block getBBox] getDY]) / [$block getDbUnitsPerMicron] }]

  # Whole block, signal and clock wiring over the cells and macros; the
  # supply grid and fill would hide it at this size.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution [expr { $height / 640 }] $::env(REPORTS_DIR)/6_routed.png

  # Clock trees, one colour a domain, over the cells and macros
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  set group 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "CLOCK" } {
      continue
    }
    foreach name [tree_nets [$bterm getName]] {
      select -type Net -name $name -highlight $group
    }
    incr group
  }
  gui::clear_selections
  save_image -resolution [expr { $height / 1000 }] $::env(REPORTS_DIR)/6_clock_trees.png

  # Spare modules, one colour a domain, over the standard cells and macros
  gui::clear_highlights -1
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  set group 0
  foreach domain {link pix byp} {
    select -type Inst -name spare_${domain}_* -highlight $group
    incr group
  }
  gui::clear_selections
  save_image -resolution [expr { $height / 1000 }] $::env(REPORTS_DIR)/6_spares.png
}

gui::show pictures false
