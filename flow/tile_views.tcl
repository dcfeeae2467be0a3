source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] view_sdc.tcl]

set corner $::env(CORNER)
read_db $out/final.odb
read_corner $corner

# CONSTRAINTS
read_view_sdc $::env(SDC) $out/tile_views_$corner.sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_slack "views $corner"
report_flop_clock "views $corner" clk

# MODEL
write_timing_model -cell_name pdec_tile -library_name pdec_tile_$corner $out/pdec_tile_$corner.lib
