# ============================================================================
# free_dont_touch.tcl : dont_touch cleared on the spares, nothing else
# ============================================================================
source [file join [file dirname [info script]] spares.tcl]

puts "EDIT cleared dont_touch on the spares"
