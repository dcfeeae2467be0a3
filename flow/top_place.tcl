source [file join [file dirname [info script]] common.tcl]

read_db $out/top_scan.odb
read_corner slow
read_liberty $::env(TILE_LIB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $top_layers -]

# PLACEMENT
global_placement -timing_driven -density $top_density
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
puts [format "top worst setup slack %.1f ps at the slow corner" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

save_stage top_place
write_verilog $out/top_place.v
