source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] view_sdc.tcl]

set corner $::env(CORNER)
read_db $out/final.odb
read_corner $corner
read_liberty $::env(TILE_LIB)

# CONSTRAINTS
read_view_sdc $::env(SDC) $out/top_views_$corner.sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_slack "views $corner" top
report_clock_latency -digits 1

# MODEL
write_timing_model -cell_name pdec_top -library_name pdec_top_$corner $out/pdec_top_$corner.lib
