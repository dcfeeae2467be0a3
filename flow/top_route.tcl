source [file join [file dirname [info script]] common.tcl]

read_db $out/top_cts.odb
read_corners $top_repair_corners
foreach corner $top_repair_corners {
  read_liberty -corner $corner $::env(TILE_LIB_[string toupper $corner])
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# GLOBAL ROUTE
set_routing_layers -signal [join $top_layers -] -clock [join $top_clock_layers -]
set_global_routing_layer_adjustment [join $top_layers -] $top_layer_adjustment
global_route -congestion_report_file $out/top_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack "global route before repair" top

# REPAIR
# The tree stays as built, as in the clock tree stage.
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set tree_cells [clock_tree_cells]
set_dont_touch $tree_cells
repair_timing -setup_margin $top_setup_margin -hold_margin $top_hold_margin
unset_dont_touch $tree_cells
buffer_inputs "global route"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/top_congestion_repair.rpt
check_placement -verbose
puts "top global route: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
estimate_parasitics -global_routing
report_corner_slack "global route" top
report_top_clock "global route" clk

# ANTENNAS
# The kit's technology LEF has no antenna rules, and the tile's abstract no
# antenna areas, so a repair runs only if the check finds anything.
set antenna_nets [check_antennas -report_file $out/top_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  set antenna_nets [check_antennas -report_file $out/top_antennas.rpt]
}
puts "top global route: $antenna_nets nets break the antenna rules"
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}

# FILL
filler_placement $fill_cells
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $out/top_route_drc.rpt -bottom_routing_layer [lindex $top_layers 0] \
  -top_routing_layer [lindex $top_layers 1] -verbose 1

save_stage top_route

# TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corner_slack route top
report_top_clock route clk
