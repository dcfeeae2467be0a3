source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
read_db $out/final.odb
read_corner $corner
read_liberty $::env(TILE_LIB)

# CONSTRAINTS
# As for the tile, the view is written from a copy of the SDC without
# set_driving_cell, so that no port driver is counted into the arcs.
set source [open $::env(SDC)]
set copy [open $out/top_views_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $out/top_views_$corner.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_slack "views $corner" top
report_clock_latency -digits 1

# MODEL
write_timing_model -cell_name pdec_top -library_name pdec_top_$corner $out/pdec_top_$corner.lib
