source [file join [file dirname [info script]] common.tcl]

read_db $out/tile_cts.odb
read_corners $tile_repair_corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

# GLOBAL ROUTE
# An overflow stops the stage here, since global_route is not allowed to
# accept congestion.
set_routing_layers -signal [join $tile_layers -] -clock [join $tile_clock_layers -]
set_global_routing_layer_adjustment [join $tile_layers -] $tile_layer_adjustment
global_route -congestion_report_file $out/tile_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack "global route before repair"

# REPAIR
repair_timing -setup_margin $tile_setup_margin -hold_margin $tile_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/tile_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_corner_slack "global route"

# ANTENNAS
# The kit's technology LEF has no antenna rules and no diode cell, so this
# only confirms that nothing is left to repair.
set antenna_nets [check_antennas -report_file $out/tile_antennas.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}

# FILL
# The decap cells have M1 shapes of their own, so the rows are filled before
# detailed routing, which then keeps its vias clear of them.
filler_placement $fill_cells
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $out/tile_route_drc.rpt -bottom_routing_layer [lindex $tile_layers 0] \
  -top_routing_layer [lindex $tile_layers 1] -verbose 1

save_stage tile_route
