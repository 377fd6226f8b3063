# ============================================================================
# cts.tcl : root buffers, constraints on the tree, timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Root buffers
# ----------------------------------------------------------------------------

# The tree builder can leave a clock of ten registers or fewer without a
# tree, its port wired straight to the registers. Such a clock gets one
# buffer, so that its root net is a trunk like the others.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      continue
    }
    set net   [$bterm getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] || [$master getType] eq "BLOCK" } {
        incr sinks
      }
    }
    if { $sinks > 0 } {
      set name [get_name $clock]
      insert_buffer -net [$net getName] -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
        -buffer_name ${name}_root_buffer -net_name ${name}_root
      utl::info FLW 980 "Clock $name drove $sinks sinks without a tree; one $::env(CLOCK_ROOT_BUFFER) added."
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port delays count from each clock's mean arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

# Where SRAM_HOLD_UNCERTAINTY is set, hold into the SRAMs (every kind that
# SRAM_MASTER lists) is repaired to that much more clock uncertainty at
# their clock pins, since the extracted wires there take most of the
# repair's margin.
if { [env_var_exists_and_non_empty SRAM_HOLD_UNCERTAINTY] } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $::env(SRAM_MASTER) } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *_CLK [[$iterm getMTerm] getName]] } {
        set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) [get_pins [$iterm getName]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Timing repair and legal placement
# ----------------------------------------------------------------------------

source $::env(PROJECT_FLOW_DIR)/padding.tcl

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose

# Repaired slack and electrical limits, for the log
estimate_parasitics -placement
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
