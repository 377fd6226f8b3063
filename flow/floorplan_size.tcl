# ============================================================================
# floorplan_size.tcl : outline from utilization, cell and macro area
# ============================================================================

source $::env(PROJECT_FLOW_DIR)/setup_rules.tcl
source $::env(RULES_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  "NULL"
foreach lib [[ord::get_db] getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] ne "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
if { $site eq "NULL" } {
  utl::error FLW 910 "Site $::env(PLACE_SITE) not found."
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# ----------------------------------------------------------------------------
# Areas, with flops counted as their scan twins
# ----------------------------------------------------------------------------

set twin_of [dict create]
foreach {plain scan scan_in scan_enable scan_out} $rule_scan_twins {
  dict set twin_of $plain $scan
}

set cell_area   0.0
set macro_area  0.0
set macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [dict exists $twin_of $name] } {
    set master [[ord::get_db] findMaster [dict get $twin_of $name]]
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area  [expr { $macro_area + $area }]
    set macro_width [expr { max($macro_width, double([$master getWidth]) / $dbu) }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# The flow gives every tied input a tie cell of its own once the outline
# stands, and the placement's repair shares most of them again and adds
# buffers. Utilization counts the cells as placed, so the allowance for
# both comes on top of the netlist's area.
set placed_area [expr { $cell_area * (1.0 + $::env(PLACED_AREA_GROWTH) / 100.0) }]

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

set utilization [expr { $::env(TARGET_UTILIZATION) / 100.0 }]
set aspect      $::env(CORE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)

if { [env_var_exists_and_non_empty CORE_WIDTH] && [env_var_exists_and_non_empty CORE_HEIGHT] } {
  set core_width  $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
  set source      "fixed outline"
} else {
  set core_area   [expr { ($placed_area + $macro_area) / $utilization }]
  set core_width  [expr { sqrt($core_area / $aspect) }]
  set core_height [expr { $core_width * $aspect }]
  set source      "derived at $::env(TARGET_UTILIZATION)%"
}

# The macro columns, the centre channel between two of them and the bypass
# corridor set the least width.
set columns [expr { [env_var_exists_and_non_empty MACRO_COLUMNS] ? $::env(MACRO_COLUMNS) : 2 }]
set least_width [expr { $columns * $macro_width + ($columns - 1) * $::env(CENTER_CHANNEL_MIN) + $::env(BYPASS_CORRIDOR_WIDTH) }]
if { $core_width < $least_width } {
  utl::warn FLW 911 [format "Core width %.1f um is below the %.1f um that the macro columns need; widened." \
    $core_width $least_width]
  set core_width  [expr { (ceil($least_width / $site_width) + 1) * $site_width }]
  set core_height [expr { $core_width * $aspect }]
}

set core_width  [expr { round($core_width / $site_width) * $site_width }]
set core_height [expr { round($core_height / $row_height) * $row_height }]

# The core's corner sits on the site and row grid of the die.
set margin_x    [expr { ceil($margin / $site_width - 1e-6) * $site_width }]
set margin_y    [expr { ceil($margin / $row_height - 1e-6) * $row_height }]
set die_width   [expr { $core_width + 2 * $margin_x }]
set die_height  [expr { $core_height + 2 * $margin_y }]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

set planned [expr { 100.0 * ($placed_area + $macro_area) / ($core_width * $core_height) }]
utl::info FLW 912 [format "Outline (%s): core %.2f x %.2f um, die %.2f x %.2f um." \
  $source $core_width $core_height $die_width $die_height]
utl::info FLW 913 [format "Cells %.0f um2 with scan flops, %.0f um2 as placed (%s%% more), macros %.0f um2, utilization %.1f%%." \
  $cell_area $placed_area $::env(PLACED_AREA_GROWTH) $macro_area $planned]
