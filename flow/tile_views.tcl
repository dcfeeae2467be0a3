source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
read_db $out/tile_place.odb
read_corner $corner

# CONSTRAINTS
# The view is written from a copy of the SDC without set_driving_cell, since
# the port's driver would otherwise be counted into every arc of the model.
set source [open $::env(SDC)]
set copy [open $out/tile_views_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $out/tile_views_$corner.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# MODEL
# The placed tile has no clock tree yet, so the view carries the tile's share
# of the insertion delay and the top is timed against that budget.
set_clock_latency $tile_clock_latency [get_clocks clk]

write_timing_model -cell_name pdec_tile -library_name pdec_tile_$corner $out/pdec_tile_$corner.lib

# CLOCK PIN
# Without a tree the clock pin carries every sink, some 3 pF, which the top's
# tile clock gate would have to drive. The view gives it the input of the
# buffer that will root the tree, since the latency above stands for the tree.
set root [get_lib_pins -of_objects [get_lib_cells */$clock_root_buffer] -filter "direction == input"]
set root_load [format %.4f [get_property [lindex $root 0] capacitance]]
set stream [open $out/pdec_tile_$corner.lib]
set text [read $stream]
close $stream
regexp {pin\("clk"\) \{.*?max_transition} $text clock_pin
set pin_text [regsub -all {(capacitance\s*:\s*)[0-9.]+} $clock_pin "\\1$root_load"]
set pin_text [regsub -all {(capacitance_range\s*\()[0-9., ]+} $pin_text "\\1$root_load, $root_load"]
set stream [open $out/pdec_tile_$corner.lib w]
puts -nonewline $stream [string map [list $clock_pin $pin_text] $text]
close $stream
