set check flat-timing
source [file join [file dirname [info script]] read_flat.tcl]

set label "$corner $mode"
if {[llength $tiles] == 0} {
  puts "FAIL flat-timing $label: no instance of pdec_tile in $design"
  exit 1
}

# PATHS
proc worst {side args} {
  if {[catch {find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args} paths] || [llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set boundary [get_pins -of_objects $tiles]
set tile_clock_pins {}
set tile_data_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match {slice\[*\].tile/*} [get_full_name $pin]]} {
    lappend tile_clock_pins $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {[string match {slice\[*\].tile/*} [get_full_name $pin]]} {
    lappend tile_data_pins $pin
  }
}
set scopes [dict create \
  "worst" {} \
  "across the tile edge" [list -through $boundary] \
  "inside the tiles" [list -from $tile_clock_pins -to $tile_data_pins]]

set failed 0
set figures {}
foreach side {max min} check {setup hold} {
  dict for {scope options} $scopes {
    set found [worst $side {*}$options]
    if {$found eq ""} {
      puts "FAIL flat-timing $label: no constrained $check path ($scope)"
      set failed 1
      continue
    }
    lassign $found slack start end
    if {$slack < 0} {
      set failed 1
    }
    lappend figures [format "%s %s %+.1f ps" $check $scope $slack]
    puts [format "  %s %s: %+.1f ps from %s to %s" $check $scope $slack $start $end]
  }
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup_${corner}_${mode}.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/hold_${corner}_${mode}.rpt
report_checks -path_delay max -through $boundary -group_path_count 5 -digits 1 > $out/setup_across_${corner}_${mode}.rpt
report_checks -path_delay min -through $boundary -group_path_count 5 -digits 1 > $out/hold_across_${corner}_${mode}.rpt

set clocks [expr {$propagated ? "propagated clocks" : "ideal clocks, no clock tree at the top"}]
puts "[expr {$failed ? "FAIL" : "PASS"}] flat-timing $label: [join $figures ", "]; $clocks; parasitics $parasitics"
exit $failed
