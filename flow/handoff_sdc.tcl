source [file join [file dirname [info script]] common.tcl]

set design $::env(DESIGN)
set mode $::env(SDC_MODE)

# DESIGN
# Only the slow corner is loaded, so that each reference register is the one nearest the mean at SS. One
# chosen over both corners sits elsewhere in the tree, and the reconvergence credit then moves the port
# slacks at SS by up to 6 ps.
read_db $out/final.odb
read_corner slow
if {[info exists ::env(TILE_LIB)]} {
  read_liberty $::env(TILE_LIB)
}
read_spef $out/$design.spef

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
  set name [get_name $clock]
  puts [format "handoff sdc %s: %s mean arrival %.1f ps at SS" $mode $name [mean_clock_arrival $name]]
}

# PLAIN SDC
# The driving cell is written with the SS library's name, which a session at another corner lacks, so the
# library is left out as in the source SDC.
write_sdc $out/$design.$mode.sdc.tmp
set source [open $out/$design.$mode.sdc.tmp]
set lines [split [string trimright [read $source] \n] \n]
close $source
set copy [open $out/$design.$mode.sdc w]
set references {}
set unreferenced 0
foreach line $lines {
  if {[regexp {^set_driving_cell } $line]} {
    regsub { -library \S+} $line {} line
  }
  if {[regexp {^set_(input|output)_delay } $line]} {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict incr references "$clock from $pin"
    } else {
      incr unreferenced
    }
  }
  puts $copy $line
}
close $copy
file delete $out/$design.$mode.sdc.tmp

if {$unreferenced > 0} {
  file delete $out/$design.$mode.sdc
  error "$unreferenced port delays count from the clock edge, not from a register"
}
foreach key [lsort [dict keys $references]] {
  puts "handoff sdc $mode: [dict get $references $key] port delays on $key"
}
