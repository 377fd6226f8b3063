# ============================================================================
# floorplan_sp.tcl : macro column, fences and pins of the single-port derivative
# ============================================================================

source $::env(RULES_FILE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]
set core_uy [expr { double([$core yMax]) / $dbu }]
set die_ux  [expr { double([$die xMax]) / $dbu }]
set die_uy  [expr { double([$die yMax]) / $dbu }]
set core_width  [expr { $core_ux - $core_lx }]
set core_height [expr { $core_uy - $core_ly }]

set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# ----------------------------------------------------------------------------
# Reserved-track grid against the rules
# ----------------------------------------------------------------------------

set reserved_grid [$block findTrackGrid [$tech findLayer $rule_reserved_layer]]
if { $reserved_grid eq "NULL" || [$reserved_grid getNumGridPatternsY] == 0 } {
  utl::error FLW 920 "$rule_reserved_layer has no horizontal tracks."
}
set track_step [lindex [$reserved_grid getGridPatternY 0] 2]
if { $track_step != $rule_reserved_pitch } {
  utl::error FLW 921 "$rule_reserved_layer tracks step $track_step; the rules give $rule_reserved_pitch (database units)."
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $::env(PROJECT_FLOW_DIR)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Macro column
# ----------------------------------------------------------------------------

# MACRO_ROWS lists the column from north to south as instance and
# orientation; R0 puts the pins on the lower edge. The macros differ in
# size, so each row takes its own master's. A channel opens wherever pins
# face the gap (under an R0 macro or over an MX one), as deep as the next
# value of MACRO_CHANNEL (the last one repeats); elsewhere two macros stand
# back to back, their keep-outs touching. Rows start on a multiple of four
# cell rows, where the reserved Metal5 pattern repeats.
set macro_rows $::env(MACRO_ROWS)
set keepout    $::env(MACRO_KEEPOUT)
set corridor   $::env(BYPASS_CORRIDOR_WIDTH)
set channel    $::env(MACRO_CHANNEL)
set top_gap    $::env(MACRO_TOP_GAP)
set macro_step [expr { 4 * $row_height }]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    if { [[$inst getMaster] getName] ni $::env(SRAM_MASTER) } {
      utl::error FLW 933 "Macro [$inst getName] is a [[$inst getMaster] getName], which SRAM_MASTER does not list."
    }
    lappend macros $inst
  }
}
if { [llength $macros] != [llength $macro_rows] / 2 } {
  utl::error FLW 922 "Found [llength $macros] macros; the column holds [expr { [llength $macro_rows] / 2 }]."
}

proc snap_row { y mode } {
  upvar core_ly core_ly macro_step macro_step
  set steps [expr { ($y - $core_ly) / $macro_step }]
  set steps [expr { $mode eq "down" ? floor($steps + 1e-6) : round($steps) }]
  return [expr { $core_ly + $steps * $macro_step }]
}

set column_width 0.0
foreach inst $macros {
  set column_width [expr { max($column_width, double([[$inst getMaster] getWidth]) / $dbu) }]
}
switch $::env(MACRO_COLUMN) {
  west    { set column_x $core_lx }
  east    { set column_x [expr { $core_lx + floor(($core_width - $corridor - $column_width) / $site_width) * $site_width }] }
  default { utl::error FLW 930 "MACRO_COLUMN is $::env(MACRO_COLUMN); west or east." }
}
set column_ux [expr { $column_x + $column_width }]

set top       [expr { $core_uy - $top_gap }]
set previous  ""
set placed    {}
set channels  {}
foreach {key orient} $macro_rows {
  set match {}
  foreach inst $macros {
    if { $key in [split [string map {\\ {}} [$inst getName]] "/."] } {
      lappend match $inst
    }
  }
  if { [llength $match] != 1 } {
    utl::error FLW 923 "[llength $match] macros match $key."
  }
  set inst   [lindex $match 0]
  set width  [expr { double([[$inst getMaster] getWidth]) / $dbu }]
  set height [expr { double([[$inst getMaster] getHeight]) / $dbu }]

  if { $previous eq "" } {
    set y [snap_row [expr { $top - $height }] down]
  } elseif { $previous eq "R0" || $orient eq "MX" } {
    set depth [lindex $channel [expr { min([llength $channels], [llength $channel] - 1) }]]
    set y [snap_row [expr { $top - $depth - $height }] nearest]
    lappend channels [expr { $top - $y - $height }]
  } else {
    set y [snap_row [expr { $top - 2 * $keepout - $height }] down]
  }
  set x [expr { $::env(MACRO_COLUMN) eq "west" ? $column_x : $column_ux - $width }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  lappend placed $key $y $orient
  set top      $y
  set previous $orient

  # Keep-out ring, clipped to the core
  set box  [$inst getBBox]
  set halo [expr { round($keepout * $dbu) }]
  odb::dbBlockage_create $block \
    [expr { max([$core xMin], [$box xMin] - $halo) }] [expr { max([$core yMin], [$box yMin] - $halo) }] \
    [expr { min([$core xMax], [$box xMax] + $halo) }] [expr { min([$core yMax], [$box yMax] + $halo) }]
}
set column_top 0.0
foreach inst $macros {
  set column_top [expr { max($column_top, double([[$inst getBBox] yMax]) / $dbu) }]
}
set column_bottom $top
set bottom_strip  [expr { $column_bottom - $core_ly }]
if { $bottom_strip < 2 * $keepout + 10 } {
  utl::error FLW 931 [format "The column leaves %.1f um under its last macro." $bottom_strip]
}

# ----------------------------------------------------------------------------
# Bypass corridor
# ----------------------------------------------------------------------------

# Each pipeline stage is fenced into the corridor's end beside its pins.
set stage_depth $::env(BYPASS_STAGE_DEPTH)
set corridor_lx [expr { $core_ux - $corridor }]

proc instances_matching { patterns } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if { [string match $pattern $plain_name] } {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc fence { name box insts } {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return [llength $insts]
}

set stage1_cells [instances_matching $::env(BYPASS_STAGE1_CELLS)]
set stage2_cells [instances_matching $::env(BYPASS_STAGE2_CELLS)]
if { [llength $stage1_cells] == 0 || [llength $stage2_cells] == 0 } {
  utl::error FLW 924 "No instance matches $::env(BYPASS_STAGE1_CELLS) or $::env(BYPASS_STAGE2_CELLS)."
}
set north_box [list [expr { round($corridor_lx * $dbu) }] [expr { round(($core_uy - $stage_depth) * $dbu) }] \
                    [$core xMax] [$core yMax]]
set south_box [list [expr { round($corridor_lx * $dbu) }] [$core yMin] \
                    [$core xMax] [expr { round(($core_ly + $stage_depth) * $dbu) }]]
set north_members [fence bypass_stage1 $north_box $stage1_cells]
set south_members [fence bypass_stage2 $south_box $stage2_cells]

# ----------------------------------------------------------------------------
# Line-buffer read registers
# ----------------------------------------------------------------------------

# Each read register takes one macro's output with no logic between, so it
# is found by the macro that drives its data input. The registers of a
# macro are fenced in a band of rows along that macro's pin edge, just
# outside its keep-out, the band as long as the macro and as deep as
# READ_FENCE_DENSITY needs.
proc driving_macro { register } {
  set sources {}
  foreach input [$register getITerms] {
    if { ![$input isInputSignal] || [$input getNet] eq "NULL" } {
      continue
    }
    foreach iterm [[$input getNet] getITerms] {
      if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
        lappend sources [$iterm getInst]
      }
    }
  }
  return [lsort -unique $sources]
}

set halo         [expr { round($keepout * $dbu) }]
set read_density $::env(READ_FENCE_DENSITY)
set registers_of [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] || \
       ![string match "$::env(READ_REGISTER_BUS)\\\[*" [string map {\\ {}} [$inst getName]]] } {
    continue
  }
  set sources [driving_macro $inst]
  if { [llength $sources] != 1 } {
    utl::error FLW 928 "Read register [$inst getName] is fed by [llength $sources] macros, not by one."
  }
  dict lappend registers_of [lindex $sources 0] $inst
}
if { [dict size $registers_of] == 0 } {
  utl::error FLW 929 "No register of $::env(READ_REGISTER_BUS) found."
}

set row_dbu  [expr { round($row_height * $dbu) }]
set site_dbu [expr { round($site_width * $dbu) }]
set read_fences {}
set fence_boxes {}
foreach macro $macros {
  if { ![dict exists $registers_of $macro] } {
    continue
  }
  set cells [dict get $registers_of $macro]
  set box   [$macro getBBox]
  set area  0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set width  [$master getWidth]
    if { [$master getName] in $rule_pad_masters } {
      incr width [expr { 2 * $rule_pad_sites * [$site getWidth] }]
    }
    set area [expr { $area + double($width) * [$master getHeight] }]
  }
  set x1 [expr { [$core xMin] + ([$box xMin] - [$core xMin] + $site_dbu - 1) / $site_dbu * $site_dbu }]
  set x2 [expr { [$core xMin] + ([$box xMax] - [$core xMin]) / $site_dbu * $site_dbu }]
  set rows [expr { int(ceil($area / $read_density / ($x2 - $x1) / $row_dbu)) }]
  if { [$macro getOrient] eq "R0" } {
    set y2 [expr { [$core yMin] + int(floor(double([$box yMin] - $halo - [$core yMin]) / $row_dbu)) * $row_dbu }]
    set y1 [expr { $y2 - $rows * $row_dbu }]
  } else {
    set y1 [expr { [$core yMin] + int(ceil(double([$box yMax] + $halo - [$core yMin]) / $row_dbu)) * $row_dbu }]
    set y2 [expr { $y1 + $rows * $row_dbu }]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $y1 < [$other_box yMax] + $halo && $y2 > [$other_box yMin] - $halo } {
      utl::error FLW 932 "Read registers of [$macro getName] need $rows rows, which reach the keep-out of [$other getName]."
    }
  }
  foreach {name other_box} $fence_boxes {
    lassign $other_box ox1 oy1 ox2 oy2
    if { $y1 < $oy2 && $y2 > $oy1 && $x1 < $ox2 && $x2 > $ox1 } {
      utl::error FLW 934 "Read registers of [$macro getName] need $rows rows, which meet fence $name."
    }
  }
  set name read_[expr { [llength $read_fences] / 4 }]
  lappend fence_boxes $name [list $x1 $y1 $x2 $y2]
  fence $name [list $x1 $y1 $x2 $y2] $cells
  lappend read_fences $name [llength $cells] [expr { double($x2 - $x1) / $dbu }] [expr { double($y2 - $y1) / $dbu }]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# With MACRO_CHANNEL_SOFT set, the rows of each channel outside the read
# fences get a soft placement blockage. Global placement then keeps the
# logic that the macro pins draw at the channel's mouth, and only the
# repair's buffers, which legalization may put there, stand in the channel.
set soft_channels {}
if { [env_var_equals MACRO_CHANNEL_SOFT 1] } {
  set boxes {}
  foreach inst $macros {
    lappend boxes [$inst getBBox]
  }
  foreach upper $boxes {
    foreach lower $boxes {
      if { [$lower yMax] >= [$upper yMin] || [$lower xMin] != [$upper xMin] } {
        continue
      }
      set y1 [expr { [$lower yMax] + $halo }]
      set y2 [expr { [$upper yMin] - $halo }]
      set between 0
      foreach other $boxes {
        if { [$other yMin] >= [$lower yMax] && [$other yMax] <= [$upper yMin] } {
          set between 1
        }
      }
      if { $between || $y2 - $y1 <= 2 * $halo } {
        continue
      }
      set middle [expr { ($y1 + $y2) / 2 }]
      foreach {name box} $fence_boxes {
        lassign $box fx1 fy1 fx2 fy2
        if { $fy2 > $y1 && $fy2 <= $middle } {
          set y1 [expr { max($y1, $fy2) }]
        } elseif { $fy1 < $y2 && $fy1 >= $middle } {
          set y2 [expr { min($y2, $fy1) }]
        }
      }
      set x1 [expr { max([$core xMin], min([$upper xMin], [$lower xMin])) }]
      set x2 [expr { max([$upper xMax], [$lower xMax]) + $halo }]
      set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
      $blockage setSoft
      lappend soft_channels [expr { double($y2 - $y1) / $dbu }]
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each list of ports goes along its edge in order, one per step, from the
# given start (microns along the edge, from the die's lower left).
proc place_pin_row { ports layer edge start step } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set position $start
  foreach port $ports {
    if { [$block findBTerm $port] eq "NULL" } {
      utl::error FLW 925 "Port $port not found."
    }
    switch $edge {
      north { set location [list $position [expr { double([$die yMax]) / $dbu }]] }
      south { set location [list $position [expr { double([$die yMin]) / $dbu }]] }
      west  { set location [list [expr { double([$die xMin]) / $dbu }] $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}

proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc centred_start { count step centre } {
  return [expr { $centre - ($count - 1) * $step / 2.0 }]
}

# Pitches in tracks of the pin layer
set vertical_pitch   [expr { 2 * $site_width }]
set lane_pitch       [expr { 6 * $site_width }]
set ecbus_pitch      [expr { 10 * $site_width }]
set horizontal_pitch [expr { 8 * $row_height / 9 }]
set corridor_cx      [expr { $core_ux - $corridor / 2.0 }]
set group_gap        10.0

# Each clock enters at its own x, on a site of the pin grid: the lanes pack
# round link_clk and the TMDS channels round pix_clk, in the order of the
# full-size block.
set link_x     [expr { round($::env(LINK_CLOCK_PIN_X) / $vertical_pitch) * $vertical_pitch }]
set pix_x      [expr { round($::env(PIX_CLOCK_PIN_X) / $vertical_pitch) * $vertical_pitch }]
set lane_width [expr { 49 * $lane_pitch }]
set tmds_width [expr { 39 * $lane_pitch }]

# North: eCBUS, lane 0, link_clk, lane 1, then the bypass bus over the
# corridor with byp_clk in its middle
set lane0_start [expr { $link_x - $group_gap - $lane_width }]
set ecbus [concat [bus ecbus_data 8] ecbus_k ecbus_valid]
place_pin_row $ecbus Metal4 north [expr { $lane0_start - $group_gap - 9 * $ecbus_pitch }] $ecbus_pitch
place_pin_row [bus lane0_word 50] Metal4 north $lane0_start $lane_pitch
place_pin_row link_clk Metal4 north $link_x 0
place_pin_row [bus lane1_word 50] Metal4 north [expr { $link_x + $group_gap }] $lane_pitch
set bypass_in [concat byp_in_valid [bus byp_in_data 120]]
set bypass_in [concat [lrange $bypass_in 0 60] byp_clk [lrange $bypass_in 61 end]]
place_pin_row $bypass_in Metal4 north [centred_start 122 $vertical_pitch $corridor_cx] $vertical_pitch

# South: the TMDS channels with pix_clk in the middle of channel 1, then the
# bypass bus
set tmds_ch1 [bus tmds_ch1 40]
set tmds_ch1 [concat [lrange $tmds_ch1 0 19] pix_clk [lrange $tmds_ch1 20 end]]
set ch1_start [expr { $pix_x - 20 * $lane_pitch }]
place_pin_row [bus tmds_ch0 40] Metal4 south [expr { $ch1_start - $group_gap - $tmds_width }] $lane_pitch
place_pin_row $tmds_ch1 Metal4 south $ch1_start $lane_pitch
place_pin_row [bus tmds_ch2 40] Metal4 south [expr { $ch1_start + 40 * $lane_pitch + $group_gap }] $lane_pitch
set bypass_out [concat byp_out_valid [bus byp_out_data 120]]
place_pin_row $bypass_out Metal4 south [centred_start 121 $vertical_pitch $corridor_cx] $vertical_pitch

# West: the PLL word and pixel-side test ports at the south end; the other
# resets and test ports either under the column or centred in the edge
# above it (WEST_NORTH_PINS below or above).
set west_south [concat [bus pll_freq_word 24] pll_freq_toggle pix_rst_n \
  {scan_in[5]} {scan_out[5]} {scan_in[6]} {scan_out[6]}]
set west_north [list link_rst_n byp_rst_n test_mode scan_en]
foreach chain {0 1 2 3 4 7} {
  lappend west_north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set north_span [expr { ([llength $west_north] - 1) * $horizontal_pitch }]
switch $::env(WEST_NORTH_PINS) {
  below   { set north_start [expr { $column_bottom - $keepout - $::env(WEST_PIN_INSET) - $north_span }] }
  above   { set north_start [centred_start [llength $west_north] $horizontal_pitch \
                               [expr { ($column_top + $keepout + $core_uy) / 2.0 }]] }
  default { utl::error FLW 935 "WEST_NORTH_PINS is $::env(WEST_NORTH_PINS); below or above." }
}
set south_start [expr { $core_ly + $::env(WEST_PIN_INSET) }]
if { $north_start < $south_start + ([llength $west_south] + 2) * $horizontal_pitch } {
  utl::error FLW 936 [format "The west-edge groups meet: the north group starts at %.1f um." $north_start]
}
place_pin_row $west_south Metal3 west $south_start $horizontal_pitch
place_pin_row $west_north Metal3 west $north_start $horizontal_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 926 "Ports without a place: $unplaced"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Tie cells are counted apart: each tied input has one at this stage.
set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set cell_area  0.0
set macro_area 0.0
set tie_area   0.0
set tie_count  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
  if { [$master getName] in $tie_masters } {
    set tie_area [expr { $tie_area + $area }]
    incr tie_count
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]

set report [open $::env(REPORTS_DIR)/2_floorplan_plan.rpt w]
puts $report [format "core_um             %.2f x %.2f" $core_width $core_height]
puts $report [format "die_um              %.2f x %.2f" [expr { $die_ux }] [expr { $die_uy }]]
puts $report [format "cell_area_um2       %.0f" $cell_area]
puts $report [format "tie_cells           %d, %.0f um2" $tie_count $tie_area]
puts $report [format "macro_area_um2      %.0f" $macro_area]
puts $report [format "utilization_pct     %.1f" $utilization]
puts $report [format "macro_column        %s, x %.2f to %.2f, y %.2f to %.2f" $::env(MACRO_COLUMN) \
  [expr { $column_x - $core_lx }] [expr { $column_ux - $core_lx }] [expr { $column_bottom - $core_ly }] \
  [expr { $column_top - $core_ly }]]
foreach {key y orient} $placed {
  puts $report [format "%-19s y %.2f %s" $key [expr { $y - $core_ly }] $orient]
}
puts $report [format "channels_um         %s" [lmap height $channels { format %.2f $height }]]
puts $report [format "logic_east_um       %.2f" [expr { $corridor_lx - $column_ux - $keepout }]]
puts $report [format "link_clock_x_um     %.2f" $link_x]
puts $report [format "pix_clock_x_um      %.2f" $pix_x]
puts $report [format "west_north_pins_um  %.2f to %.2f" $north_start [expr { $north_start + $north_span }]]
puts $report [format "corridor_um         %.2f x %.2f" $corridor $core_height]
puts $report [format "stage1_cells        %d" $north_members]
puts $report [format "stage2_cells        %d" $south_members]
foreach {name count width height} $read_fences {
  puts $report [format "%-19s %d cells, %.1f x %.1f um" ${name}_fence $count $width $height]
}
puts $report [format "soft_channels_um    %s" [lmap height $soft_channels { format %.2f $height }]]
close $report

utl::info FLW 927 [format "Floorplan: utilization %.1f%%, %s column, channels %s um, %d read fences, %d and %d bypass cells fenced." \
  $utilization $::env(MACRO_COLUMN) [lmap height $channels { format %.1f $height }] [expr { [llength $read_fences] / 4 }] \
  $north_members $south_members]
