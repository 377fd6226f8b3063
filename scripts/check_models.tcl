# ============================================================================
# check_models.tcl : port-group slack from the netlist or the model
# ============================================================================

set views   $::env(VIEWS_DIR)
set design  $::env(DESIGN)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set source  $::env(SOURCE)
set drivers $::env(DRIVERS)
set figures $::env(FIGURES)
set sdc     $views/${design}_${mode}_$corner.sdc
if { $source ni {netlist model} } {
  error "SOURCE is $source; it is netlist or model."
}

proc read_text { path } {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

# The hand-off SDC, one command a line, as the session reads it: the
# model's constraints leave the driving cells out, as the models were
# written without them, and the model has no inner pins or cells to name.
proc read_constraints { sdc target drivers ports_only } {
  set kept {}
  foreach command [split [string map [list "\\\n" ""] [read_text $sdc]] "\n"] {
    if { (!$drivers && [regexp {^\s*set_driving_cell\s} $command]) ||
         ($ports_only && [regexp {get_pins|get_cells|get_nets} $command]) } {
      continue
    }
    lappend kept $command
  }
  set stream [open $target w]
  puts $stream [join $kept "\n"]
  close $stream
  read_sdc $target
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Routed netlist with its parasitics
# ----------------------------------------------------------------------------

if { $source eq "netlist" } {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/${design}_$corner.spef
  read_constraints $sdc [file rootname $figures].sdc $drivers 0
}

# ----------------------------------------------------------------------------
# Timing model alone
# ----------------------------------------------------------------------------

# The model is placed alone in a top whose ports take the block's names,
# so that the hand-off SDC's port commands apply to it unchanged. The cell
# libraries serve the SDC's driving cells. The derates stay, because the
# model's arcs are written without them.
if { $source eq "model" } {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_lef $views/$design.lef
  read_liberty $views/${design}_${mode}_$corner.lib

  set declarations {}
  set stream [open $views/$design.v r]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(\S+)\s*;} $line -> direction range name] } {
      lappend declarations [list $direction $range $name]
    } elseif { [regexp {^\s*(wire|endmodule)\M} $line] } {
      break
    }
  }
  close $stream
  if { [llength $declarations] == 0 } {
    error "No port declarations in $views/$design.v"
  }
  set names [lmap item $declarations { lindex $item 2 }]
  set top "module ${design}_model ([join $names ", "]);\n"
  foreach item $declarations {
    lassign $item direction range name
    append top "  $direction $range$name;\n"
  }
  append top "  $design u_model ([join [lmap name $names { format ".%s(%s)" $name $name }] ", "]);\nendmodule\n"
  set wrapper [file rootname $figures].v
  set stream [open $wrapper w]
  puts -nonewline $stream $top
  close $stream
  read_verilog $wrapper
  link_design ${design}_model

  read_constraints $sdc [file rootname $figures].sdc $drivers 1
}

# ----------------------------------------------------------------------------
# Worst slack of each port group
# ----------------------------------------------------------------------------

set groups {
  lane       {from {lane0_word[*] lane1_word[*]}}
  ecbus      {from {ecbus_data[*] ecbus_k ecbus_valid}}
  bypass_in  {from {byp_in_data[*] byp_in_valid}}
  tmds       {to   {tmds_ch0[*] tmds_ch1[*] tmds_ch2[*]}}
  pll        {to   {pll_freq_word[*] pll_freq_toggle}}
  bypass_out {to   {byp_out_data[*] byp_out_valid}}
  scan       {from {scan_in[*]} to {scan_out[*]}}
}

set out [open $figures w]
foreach {group ends} $groups {
  dict for {direction patterns} $ends {
    set ports [get_ports $patterns]
    puts $out [join [list ports $group $direction [llength $ports] {*}$patterns] "\t"]
    foreach {check delay} {setup max hold min} {
      with_output_to_variable text [list report_checks -$direction $ports -path_delay $delay -digits 4]
      if { [regexp {No paths found} $text] } {
        puts $out [join [list slack $group $direction $check none] "\t"]
        continue
      }

      # One path for each clock's path group: the worst of them counts.
      set worst {}
      foreach path [lrange [split [string map [list "Startpoint: " "\x01"] $text] "\x01"] 1 end] {
        if { ![regexp -line {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $path -> slack] ||
             ![regexp {^(\S+)} $path -> start] ||
             ![regexp -line {^Endpoint: (\S+)} $path -> end] } {
          error "Unread report of $group $check:\n$text"
        }
        if { $worst eq "" || $slack < [lindex $worst 0] } {
          set worst [list $slack $start $end]
        }
      }
      if { $worst eq "" } {
        error "Unread report of $group $check:\n$text"
      }
      puts $out [join [list slack $group $direction $check {*}$worst] "\t"]
    }
  }
}
close $out
puts "check_models: $source, mode $mode, corner $corner: figures in $figures"
