source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
read_db $out/final.odb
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
set ::clock_tree_built 1
read_sdc $out/tile_views_$corner.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_slack "views $corner"
report_flop_clock "views $corner" clk

# MODEL
write_timing_model -cell_name pdec_tile -library_name pdec_tile_$corner $out/pdec_tile_$corner.lib
